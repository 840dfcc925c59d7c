name,figure,value
smp_bank-base,bench_cycles_per_frame,88.5
smp_bank-base,cell_area_um2,266330
smp_bank-base,core_area_um2,3.93691e+06
smp_bank-base,die_area_um2,3.98181e+06
smp_bank-base,excepted_endpoints,12
smp_bank-base,exceptions,9
smp_bank-base,hold_slack_ns,0.124888
smp_bank-base,max_delays_ns,36.363
smp_bank-base,period_ns,12.121
smp_bank-base,power_mw,139.322
smp_bank-base,setup_slack_ns,0.279957
smp_bank-base,synth_cells,17422
smp_bank-base,timed_endpoints,16058
smp_bank-base,wire_length_um,2.21838e+06
smp_bank-final,bench_cycles_per_frame,88.5
smp_bank-final,cell_area_um2,300108
smp_bank-final,core_area_um2,3.93691e+06
smp_bank-final,die_area_um2,3.98181e+06
smp_bank-final,excepted_endpoints,10
smp_bank-final,exceptions,9
smp_bank-final,hold_slack_ns,0.123179
smp_bank-final,max_delays_ns,36.363
smp_bank-final,period_ns,12.121
smp_bank-final,power_mw,140.194
smp_bank-final,setup_slack_ns,0.269461
smp_bank-final,synth_cells,18658
smp_bank-final,timed_endpoints,17894
smp_bank-final,wire_length_um,2.60338e+06
