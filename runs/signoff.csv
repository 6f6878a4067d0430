name,figure,value
vsb,bench_absorption_ns,3605
vsb,bench_replay_cycles,3
vsb,bench_sustained_gbps,17.91
vsb,cell_area_um2,9219.31
vsb,core_area_um2,31226.9
vsb,die_area_um2,32794.5
vsb,excepted_endpoints,792
vsb,exceptions,15
vsb,hold_slack_ns,0.00318
vsb,max_delays_ns,16.587
vsb,period_ns,0.94118
vsb,power_mw,68.109
vsb,setup_slack_ns,0.008235
vsb,synth_cells,59380
vsb,timed_endpoints,40384
vsb,wire_length_um,508394
