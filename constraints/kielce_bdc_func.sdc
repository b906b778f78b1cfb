# Top level in function

# core clock
create_clock -name core_clk -period 8.0 [get_ports clk]
set clock core_clk

# no scan shift in function
set_case_analysis 0 [get_ports scan_en]
# reset synchronizer in use, no test bypass
set_case_analysis 0 [get_ports test_mode]

source constraints/kielce_bdc_ports.sdc

# The timing views keep the scan inputs' paths, as the branch's do.
if {![info exists ::timing_view]} {
  # scan_in only reaches scan-data pins, of the top's chains and through the
  # branch pins of theirs, which no flop selects while scan_en is held at 0;
  # the scan stitch of each level checks that its scan inputs have no other
  # load, and the equivalence check of each level proves its routed netlist
  # with scan_en at 0 equal to the RTL, in which scan_in drives nothing. Their
  # paths are timed in shift.
  set_false_path -from [get_ports {scan_in[*]}]
}

# rst_n asserts asynchronously and is released through the two stages of
# reset_sync, so its only paths end at their asynchronous resets. We bound the
# wire to one period instead of timing recovery.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports rst_n]
# The synchronizer's release has no removal check, for the reason above.
set_false_path -hold -from [get_ports rst_n]
