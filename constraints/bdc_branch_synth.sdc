# Branch partition for synthesis. Synthesis takes the first plan's fixed port
# split rather than the derived budgets, so that its netlist does not move
# each time the budgets are derived again: the budgets changed the
# synthesized area by up to 6,000 um2 with the same RTL. The layout stages
# read the derived budgets (bdc_branch_func.sdc).

# core clock
create_clock -name core_clk -period 8.0 [get_ports clk]
set clock core_clk

# no scan shift in function
set_case_analysis 0 [get_ports scan_en]
# reset register in use, no test bypass
set_case_analysis 0 [get_ports test_mode]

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

# Every port at the first plan's split: 4.8 ns outside the branch and 3.2 ns
# inside. A fixed split keeps the synthesized netlist still when the budgets
# are derived again; layout and sign-off take the derived budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]
set budget 4.8

# tuner
set_input_delay {*}$outside -max $budget [get_ports {tuner_valid tuner_i[*] tuner_q[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tuner_valid tuner_i[*] tuner_q[*]}]

# profile stream
set_input_delay {*}$outside -max $budget [get_ports prof_go]
set_input_delay {*}$outside -min 0 [get_ports prof_go]
set_output_delay {*}$outside -max $budget [get_ports {prof_ready prof_symbol[*] prof_valid prof_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {prof_ready prof_symbol[*] prof_valid prof_data[*]}]

# detector and estimates
set_output_delay {*}$outside -max $budget [get_ports {det_valid det_start[*] det_metric[*]}]
set_output_delay {*}$outside -min 0 [get_ports {det_valid det_start[*] det_metric[*]}]
set_output_delay {*}$outside -max $budget [get_ports {est_valid est_weight[*] est_delay[*]}]
set_output_delay {*}$outside -min 0 [get_ports {est_valid est_weight[*] est_delay[*]}]

# window offset
set_input_delay {*}$outside -max $budget [get_ports {win_load win_offset[*]}]
set_input_delay {*}$outside -min 0 [get_ports {win_load win_offset[*]}]

# register access
set_input_delay {*}$outside -max $budget [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max $budget [get_ports {sts_valid sts_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sts_valid sts_rdata[*]}]

# reset, synchronized at the top
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan chains
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan_in only reaches scan-data pins, which no flop selects while scan_en is
# held at 0; its paths are timed in shift.
set_false_path -from [get_ports {scan_in[*]}]
