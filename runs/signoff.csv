name,figure,value
smp_bank-base,bench_cycles_per_frame,88.5
smp_bank-base,cell_area_um2,280932
smp_bank-base,core_area_um2,4.34856e+06
smp_bank-base,die_area_um2,4.39574e+06
smp_bank-base,excepted_endpoints,12
smp_bank-base,exceptions,9
smp_bank-base,hold_slack_ns,0.073897
smp_bank-base,max_delays_ns,36.363
smp_bank-base,period_ns,12.121
smp_bank-base,power_mw,138.038
smp_bank-base,setup_slack_ns,0.012641
smp_bank-base,synth_cells,18159
smp_bank-base,timed_endpoints,18215
smp_bank-base,wire_length_um,2.19656e+06
smp_bank-final,bench_cycles_per_frame,88.5
smp_bank-final,cell_area_um2,316382
smp_bank-final,core_area_um2,4.34856e+06
smp_bank-final,die_area_um2,4.39574e+06
smp_bank-final,excepted_endpoints,12
smp_bank-final,exceptions,9
smp_bank-final,hold_slack_ns,0.088545
smp_bank-final,max_delays_ns,36.363
smp_bank-final,period_ns,12.121
smp_bank-final,power_mw,139.813
smp_bank-final,setup_slack_ns,0.24047
smp_bank-final,synth_cells,19890
smp_bank-final,timed_endpoints,20416
smp_bank-final,wire_length_um,2.39605e+06
