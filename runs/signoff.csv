name,figure,value
bdc_branch,bench_profile_cycles,29175
bdc_branch,cell_area_um2,446096
bdc_branch,core_area_um2,1.53727e+06
bdc_branch,die_area_um2,1.55135e+06
bdc_branch,excepted_endpoints,1440
bdc_branch,exceptions,7
bdc_branch,hold_slack_ns,0.117657
bdc_branch,max_delays_ns,20
bdc_branch,period_ns,8
bdc_branch,power_mw,23.9198
bdc_branch,setup_slack_ns,0.076715
bdc_branch,synth_cells,23177
bdc_branch,timed_endpoints,14947
bdc_branch,wire_length_um,2.04044e+06
kielce_bdc,bench_profile_cycles,29175
kielce_bdc,cell_area_um2,407868
kielce_bdc,core_area_um2,7.1774e+06
kielce_bdc,die_area_um2,7.21149e+06
kielce_bdc,excepted_endpoints,1706
kielce_bdc,exceptions,9
kielce_bdc,hold_slack_ns,0.119113
kielce_bdc,max_delays_ns,28
kielce_bdc,period_ns,8
kielce_bdc,power_mw,126.384
kielce_bdc,setup_slack_ns,0.538744
kielce_bdc,synth_cells,17409
kielce_bdc,timed_endpoints,16081
kielce_bdc,wire_length_um,1.88534e+06
