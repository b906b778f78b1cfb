# One corner's timing view of the branch, in a session that has only that
# corner's libraries: with several loaded, every view would get the slow
# clock-to-output. The constraints are read without their port drivers, which
# would count into every arc of the view.
#
# Behind the clock tree (CLOCK_TREE_BUILT=1) the clocks are propagated, and
# the corner's SPEF, where one is given, stands in for estimated wires.

set ::timing_view 1
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT) eq "1"}]
source flow/common/load.tcl

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name bdc_branch_$::env(CORNER) -cell_name bdc_branch $::env(VIEW)
