name,figure,value
vsb,bench_absorption_ns,4290.5
vsb,bench_replay_cycles,3
vsb,bench_sustained_gbps,17.58
vsb,cell_area_um2,10047.6
vsb,core_area_um2,31226.9
vsb,die_area_um2,32794.5
vsb,excepted_endpoints,752
vsb,exceptions,15
vsb,hold_slack_ns,0.00492
vsb,max_delays_ns,16.587
vsb,period_ns,0.94118
vsb,power_mw,69.7199
vsb,setup_slack_ns,0.010938
vsb,synth_cells,64249
vsb,timed_endpoints,44276
vsb,wire_length_um,527948
