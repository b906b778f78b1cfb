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
