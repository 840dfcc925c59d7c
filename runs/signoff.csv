name,figure,value
smp_bank-base,bench_cycles_per_frame,88.5
smp_bank-base,cell_area_um2,274058
smp_bank-base,core_area_um2,4.03957e+06
smp_bank-base,die_area_um2,4.08505e+06
smp_bank-base,excepted_endpoints,10
smp_bank-base,exceptions,9
smp_bank-base,hold_slack_ns,0.06359
smp_bank-base,max_delays_ns,36.363
smp_bank-base,period_ns,12.121
smp_bank-base,power_mw,95.8926
smp_bank-base,setup_slack_ns,0.128929
smp_bank-base,synth_cells,17683
smp_bank-base,timed_endpoints,16099
smp_bank-base,wire_length_um,2.35162e+06
smp_bank-final,bench_cycles_per_frame,88.5
smp_bank-final,cell_area_um2,292912
smp_bank-final,core_area_um2,4.03957e+06
smp_bank-final,die_area_um2,4.08505e+06
smp_bank-final,excepted_endpoints,10
smp_bank-final,exceptions,9
smp_bank-final,hold_slack_ns,0.087261
smp_bank-final,max_delays_ns,36.363
smp_bank-final,period_ns,12.121
smp_bank-final,power_mw,95.9269
smp_bank-final,setup_slack_ns,0.2104
smp_bank-final,synth_cells,18702
smp_bank-final,timed_endpoints,17930
smp_bank-final,wire_length_um,2.35137e+06
