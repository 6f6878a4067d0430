name,figure,value
vsb,bench_absorption_ns,4290.5
vsb,bench_replay_cycles,3
vsb,bench_sustained_gbps,17.58
vsb,cell_area_um2,10188.9
vsb,core_area_um2,31226.9
vsb,die_area_um2,32794.5
vsb,excepted_endpoints,832
vsb,exceptions,15
vsb,hold_slack_ns,0.005802
vsb,max_delays_ns,16.587
vsb,period_ns,0.94118
vsb,power_mw,69.8905
vsb,setup_slack_ns,0.001534
vsb,synth_cells,65239
vsb,timed_endpoints,44548
vsb,wire_length_um,535725
