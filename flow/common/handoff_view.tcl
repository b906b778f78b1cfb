# One corner's timing view of a routed level for hand-off, in a session with
# only that corner's libraries, from its extracted SPEF and the constraints
# without their port drivers. EXTRA_LIB_FILES holds the views of the level's
# hardened blocks at the same corner.

set ::timing_view 1
set ::clock_tree_built 1
if {[info exists ::env(EXTRA_LIB_FILES)]} {
  foreach lib $::env(EXTRA_LIB_FILES) {
    read_liberty $lib
  }
}
source flow/common/load.tcl

set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) -cell_name $::env(LEVEL) $::env(VIEW)
