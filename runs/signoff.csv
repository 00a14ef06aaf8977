name,figure,value
lmf,bench_bytes_per_cycle,8
lmf,bench_hit_latency_cycles,8
lmf,cell_area_um2,12737.9
lmf,core_area_um2,48674.7
lmf,die_area_um2,50654.5
lmf,excepted_endpoints,668
lmf,exceptions,14
lmf,hold_slack_ns,0.008398
lmf,logic_power_mw,7.70073
lmf,max_delays_ns,1.25
lmf,period_ns,1.25
lmf,power_mw,131.145
lmf,setup_slack_ns,0.0939
lmf,synth_cells,62330
lmf,timed_endpoints,75554
lmf,wire_length_um,842030
lmf_900,bench_bytes_per_cycle,8
lmf_900,bench_hit_latency_cycles,8
lmf_900,cell_area_um2,12853.7
lmf_900,core_area_um2,48674.7
lmf_900,die_area_um2,50654.5
lmf_900,excepted_endpoints,668
lmf_900,exceptions,14
lmf_900,hold_slack_ns,0.009263
lmf_900,logic_power_mw,8.59757
lmf_900,max_delays_ns,1.111
lmf_900,period_ns,1.111
lmf_900,power_mw,147.04
lmf_900,setup_slack_ns,0.025524
lmf_900,synth_cells,62775
lmf_900,timed_endpoints,75554
lmf_900,wire_length_um,855701
lmf_900_eco1,bench_bytes_per_cycle,8
lmf_900_eco1,bench_hit_latency_cycles,8
lmf_900_eco1,cell_area_um2,12868.9
lmf_900_eco1,core_area_um2,48674.7
lmf_900_eco1,die_area_um2,50654.5
lmf_900_eco1,excepted_endpoints,696
lmf_900_eco1,exceptions,14
lmf_900_eco1,hold_slack_ns,0.011912
lmf_900_eco1,logic_power_mw,8.61747
lmf_900_eco1,max_delays_ns,1.111
lmf_900_eco1,period_ns,1.111
lmf_900_eco1,power_mw,147.06
lmf_900_eco1,setup_slack_ns,0.025477
lmf_900_eco1,synth_cells,62956
lmf_900_eco1,timed_endpoints,75610
lmf_900_eco1,wire_length_um,860048
lmf_eco1,bench_bytes_per_cycle,8
lmf_eco1,bench_hit_latency_cycles,8
lmf_eco1,cell_area_um2,12753
lmf_eco1,core_area_um2,48674.7
lmf_eco1,die_area_um2,50654.5
lmf_eco1,excepted_endpoints,696
lmf_eco1,exceptions,14
lmf_eco1,hold_slack_ns,0.010404
lmf_eco1,logic_power_mw,7.71707
lmf_eco1,max_delays_ns,1.25
lmf_eco1,period_ns,1.25
lmf_eco1,power_mw,131.162
lmf_eco1,setup_slack_ns,0.090237
lmf_eco1,synth_cells,63308
lmf_eco1,timed_endpoints,75610
lmf_eco1,wire_length_um,846700
