name,figure,value
smp_bank-base,bench_cycles_per_frame,88.5
smp_bank-base,cell_area_um2,276524
smp_bank-base,core_area_um2,4.03957e+06
smp_bank-base,die_area_um2,4.08505e+06
smp_bank-base,excepted_endpoints,10
smp_bank-base,exceptions,9
smp_bank-base,hold_slack_ns,0.122101
smp_bank-base,max_delays_ns,36.363
smp_bank-base,period_ns,12.121
smp_bank-base,power_mw,140.21
smp_bank-base,setup_slack_ns,0.399021
smp_bank-base,synth_cells,17422
smp_bank-base,timed_endpoints,16063
smp_bank-base,wire_length_um,2.23022e+06
smp_bank-eco1,bench_cycles_per_frame,88.5
smp_bank-eco1,cell_area_um2,276524
smp_bank-eco1,core_area_um2,4.03957e+06
smp_bank-eco1,die_area_um2,4.08505e+06
smp_bank-eco1,excepted_endpoints,10
smp_bank-eco1,exceptions,9
smp_bank-eco1,hold_slack_ns,0.122101
smp_bank-eco1,max_delays_ns,36.363
smp_bank-eco1,period_ns,12.121
smp_bank-eco1,power_mw,140.215
smp_bank-eco1,setup_slack_ns,0.399019
smp_bank-eco1,synth_cells,17240
smp_bank-eco1,timed_endpoints,16066
smp_bank-eco1,wire_length_um,2.23512e+06
smp_bank-final,bench_cycles_per_frame,88.5
smp_bank-final,cell_area_um2,300301
smp_bank-final,core_area_um2,4.03957e+06
smp_bank-final,die_area_um2,4.08505e+06
smp_bank-final,excepted_endpoints,10
smp_bank-final,exceptions,9
smp_bank-final,hold_slack_ns,0.091793
smp_bank-final,max_delays_ns,36.363
smp_bank-final,period_ns,12.121
smp_bank-final,power_mw,140.406
smp_bank-final,setup_slack_ns,0.34905
smp_bank-final,synth_cells,18658
smp_bank-final,timed_endpoints,17844
smp_bank-final,wire_length_um,2.39992e+06
smp_bank-final-eco1,bench_cycles_per_frame,88.5
smp_bank-final-eco1,cell_area_um2,300301
smp_bank-final-eco1,core_area_um2,4.03957e+06
smp_bank-final-eco1,die_area_um2,4.08505e+06
smp_bank-final-eco1,excepted_endpoints,10
smp_bank-final-eco1,exceptions,9
smp_bank-final-eco1,hold_slack_ns,0.091057
smp_bank-final-eco1,max_delays_ns,36.363
smp_bank-final-eco1,period_ns,12.121
smp_bank-final-eco1,power_mw,140.415
smp_bank-final-eco1,setup_slack_ns,0.34905
smp_bank-final-eco1,synth_cells,18815
smp_bank-final-eco1,timed_endpoints,17847
smp_bank-final-eco1,wire_length_um,2.40688e+06
