# Braeburn-VSB bridge: the specification's limits for the flat block vsb

kind = "block"
kit = "asap7"
cells = 100000                      # ceiling at twice the planned 50,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7; M8 and M9 carry power only

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.9412                  # 1.0625 GHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 1.8824                  # clk_core divided by 2
uncertainty_ns = [0.008, 0.055]

[[timing.clock]]
name = ["clk_qtr"]
modes = ["func"]
period_ns = 3.7648                  # clk_core divided by 4
uncertainty_ns = [0.008, 0.110]

[[timing.clock]]
name = ["csi_clk"]
modes = ["func"]
period_ns = 3.7648                  # clk_qtr forwarded to the CSI-2 wrappers
uncertainty_ns = [0.008, 0.110]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# CLOCKS, SCAN SHIFT MODE
[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 10.0                    # test clock on the clk_core pin
uncertainty_ns = [0.008, 0.300]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = ["csi*"]
modes = ["func"]
input_ns = [0.0, 1.7]                # from csi_clk at its pin

[[timing.port]]
name = ["usb_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# PORT BUDGETS, SCAN SHIFT MODE
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# DRIVERS AND LOADS, EVERY MODE
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MEASURED IN THE TESTBENCH
[[goal]]
figure = "bench_sustained_gbps"     # FIGURE sustained_gbps, from the workload run
min = 16.0

[[goal]]
figure = "bench_min_absorption_ns"  # FIGURE absorption_ns, over every run that prints it
min = 4000.0

[[goal]]
figure = "bench_max_replay_cycles"  # FIGURE replay_cycles, over every run that prints it
max = 6.0

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"             # 213.84 x 153.36 um die around the 56%, 1.4:1 core
min = 32790.0
max = 32800.0
