# Top clock margins, port electrical and port budgets, shared by the modes;
# the mode file sets $clock.

# clock margins
set_clock_uncertainty -setup 0.24 [get_clocks $clock]
set_clock_uncertainty -hold 0.05 [get_clocks $clock]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port electrical
set_load 0.020 [concat [all_inputs] [all_outputs]]
# The hand-off timing views are written without the drivers, which would count
# into every arc of a view.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# Budgets count from the mean clock arrival at the registers. The numbers for
# the function ports are the specification's; the same hold in shift.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# tuners
set_input_delay {*}$outside -max 3.6 [get_ports {tuner*}]
set_input_delay {*}$outside -min 0 [get_ports {tuner*}]

# soft-decision pass-through
set_input_delay {*}$outside -max 4.0 [get_ports {sd_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {sd_in[*]}]
set_output_delay {*}$outside -max 4.0 [get_ports {sd_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sd_out[*]}]

# control link
set_input_delay {*}$outside -max 4.4 [get_ports {ctl_in_valid ctl_in_first ctl_in_last ctl_in_data[*] ctl_out_ready}]
set_input_delay {*}$outside -min 0 [get_ports {ctl_in_valid ctl_in_first ctl_in_last ctl_in_data[*] ctl_out_ready}]
set_output_delay {*}$outside -max 4.4 [get_ports {ctl_in_ready ctl_out_valid ctl_out_first ctl_out_last ctl_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ctl_in_ready ctl_out_valid ctl_out_first ctl_out_last ctl_out_data[*]}]

# results
set_output_delay {*}$outside -max 3.2 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data[*]}]

# reset, asynchronous; its bound is in the mode file
set_input_delay {*}$outside -max 0 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan bits 19:4 pass straight to and from the branches, whose own budget
# leaves 4.8 ns outside them. We give the tester's side half the function
# period, 4.0 ns, which leaves the top's wire to the branch pin 0.8 ns.
set_input_delay {*}$outside -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
