# Branch partition in function

# core clock
create_clock -name core_clk -period 8.0 [get_ports clk]
set clock core_clk

# no scan shift in function
set_case_analysis 0 [get_ports scan_en]
# reset register in use, no test bypass
set_case_analysis 0 [get_ports test_mode]

source constraints/bdc_branch_ports.sdc

# The timing views keep the scan input's paths, which the top times in shift.
if {![info exists ::timing_view]} {
  # scan_in only reaches scan-data pins, which no flop selects while scan_en is
  # held at 0; the scan stitch checks that it has no other load, and the
  # equivalence check (make equiv-bdc_branch) proves the routed netlist with
  # scan_en at 0 equal to the RTL, in which scan_in drives nothing. Its paths
  # are timed in shift.
  set_false_path -from [get_ports {scan_in[*]}]
}
