name,figure,value
smp_bank-base,bench_cycles_per_frame,88.5
smp_bank-base,cell_area_um2,288310
smp_bank-base,core_area_um2,4.34856e+06
smp_bank-base,die_area_um2,4.39574e+06
smp_bank-base,excepted_endpoints,10
smp_bank-base,exceptions,9
smp_bank-base,hold_slack_ns,0.120202
smp_bank-base,max_delays_ns,36.363
smp_bank-base,period_ns,12.121
smp_bank-base,power_mw,138.792
smp_bank-base,setup_slack_ns,0.418856
smp_bank-base,synth_cells,18159
smp_bank-base,timed_endpoints,18310
smp_bank-base,wire_length_um,2.27302e+06
smp_bank-final,bench_cycles_per_frame,88.5
smp_bank-final,cell_area_um2,306060
smp_bank-final,core_area_um2,4.34856e+06
smp_bank-final,die_area_um2,4.39574e+06
smp_bank-final,excepted_endpoints,10
smp_bank-final,exceptions,9
smp_bank-final,hold_slack_ns,0.113181
smp_bank-final,max_delays_ns,36.363
smp_bank-final,period_ns,12.121
smp_bank-final,power_mw,138.921
smp_bank-final,setup_slack_ns,0.418108
smp_bank-final,synth_cells,19890
smp_bank-final,timed_endpoints,20153
smp_bank-final,wire_length_um,2.47639e+06
