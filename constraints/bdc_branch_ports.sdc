# Branch clock margins, port electrical and port budgets, shared by the modes;
# the mode file sets $clock.

# clock margins
set_clock_uncertainty -setup 0.24 [get_clocks $clock]
set_clock_uncertainty -hold 0.05 [get_clocks $clock]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port electrical; the block's timing views are written without the drivers
set_load 0.020 [concat [all_inputs] [all_outputs]]
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# Every branch port but the clock, scan and test ports is registered on both
# sides of the branch edge. The budgets are derived from the top's own clock
# arrivals and wires (make budgets), each with the clock plan's reserve of
# 0.23 ns for later changes at the top; the same numbers hold in shift.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]
source constraints/bdc_branch_budgets.sdc

# scan chains, at the first plan's split: 4.8 ns outside, 3.2 ns inside
set budget 4.8
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
