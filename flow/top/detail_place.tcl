# Port buffers, repair and legal placement of the top, after the scan stitch

source flow/top/load.tcl
source $::env(LAYOUT_HOOKS)

# Every port keeps its buffer, which the sign-off asks for, through this
# stage's repairs and the later ones.
keep_port_buffers
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_tie_fanout

# scan_en and test_mode are under case analysis, which buffer_ports and a
# plain repair pass over. Their fanout spans the die, so they get a tree too.
repair_design -case_ports

# Setup only, so that the placement's slack means something for the long
# strip wires; hold waits for the clock tree.
repair_timing -setup

detailed_placement
improve_placement

# Legalizing and annealing stretch a few nets past their limits again.
estimate_parasitics -placement
repair_design

# test_mode and scan_en are constants in every mode, so no repair sees a slew
# on the nets behind their port buffers. For one pass they are released, with
# half the limit kept in hand: the estimate read 0.89 ns at u_branch3/test_mode
# where the routed net reached 1.63 ns against the limit of 1.5.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design -slew_margin 50
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The repairs can still fold a port's buffer into a longer wire's buffering.
# Each input that drives anything but one buffer gets its own buffer back;
# the clock's root buffer comes with its tree.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_1 -net [$net getName] -buffer_name port_input -net_name port_input
  puts "detail_place: [$bterm getName] gets its buffer back"
}
detailed_placement
check_placement

source flow/common/timing_report.tcl
report_worst_slack -max -digits 3 >> $::env(REPORTS)/3_3_detail_place_timing.rpt
source flow/common/save.tcl
