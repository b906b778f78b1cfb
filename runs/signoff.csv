name,figure,value
bdc_branch,bench_profile_cycles,30499
bdc_branch,cell_area_um2,430775
bdc_branch,core_area_um2,1.53727e+06
bdc_branch,die_area_um2,1.55135e+06
bdc_branch,excepted_endpoints,1508
bdc_branch,exceptions,7
bdc_branch,hold_slack_ns,0.114702
bdc_branch,max_delays_ns,20
bdc_branch,period_ns,8
bdc_branch,power_mw,18.21
bdc_branch,setup_slack_ns,0.071123
bdc_branch,synth_cells,22558
bdc_branch,timed_endpoints,15247
bdc_branch,wire_length_um,2.28115e+06
kielce_bdc,bench_profile_cycles,30499
kielce_bdc,cell_area_um2,366130
kielce_bdc,core_area_um2,6.90895e+06
kielce_bdc,die_area_um2,6.94276e+06
kielce_bdc,excepted_endpoints,2580
kielce_bdc,exceptions,9
kielce_bdc,hold_slack_ns,0.129666
kielce_bdc,max_delays_ns,28
kielce_bdc,period_ns,8
kielce_bdc,power_mw,86.5409
kielce_bdc,setup_slack_ns,0.49672
kielce_bdc,synth_cells,13879
kielce_bdc,timed_endpoints,13859
kielce_bdc,top_own_power_mw,13.7009
kielce_bdc,wire_length_um,1.92802e+06
kielce_bdc_eco,bench_profile_cycles,30236
kielce_bdc_eco,cell_area_um2,346712
kielce_bdc_eco,core_area_um2,6.90895e+06
kielce_bdc_eco,die_area_um2,6.94276e+06
kielce_bdc_eco,excepted_endpoints,2460
kielce_bdc_eco,exceptions,9
kielce_bdc_eco,hold_slack_ns,0.11353
kielce_bdc_eco,max_delays_ns,28
kielce_bdc_eco,period_ns,8
kielce_bdc_eco,power_mw,86.5432
kielce_bdc_eco,setup_slack_ns,0.363775
kielce_bdc_eco,synth_cells,13069
kielce_bdc_eco,timed_endpoints,13507
kielce_bdc_eco,top_own_power_mw,13.324
kielce_bdc_eco,wire_length_um,1.81029e+06
