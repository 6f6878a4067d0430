name,figure,value
vsb,bench_absorption_ns,2140.8
vsb,bench_replay_cycles,3
vsb,bench_sustained_gbps,17.58
vsb,cell_area_um2,9347.5
vsb,core_area_um2,31226.9
vsb,die_area_um2,32794.5
vsb,excepted_endpoints,836
vsb,exceptions,15
vsb,hold_slack_ns,0.006337
vsb,max_delays_ns,16.587
vsb,period_ns,0.94118
vsb,power_mw,68.8269
vsb,setup_slack_ns,0.005894
vsb,synth_cells,59785
vsb,timed_endpoints,40720
vsb,wire_length_um,511592
