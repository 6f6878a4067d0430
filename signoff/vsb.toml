include = "signoff/vsb.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_half", "clk_qtr", "csi_clk"]]   # one PLL, divided on the block

# The routed database after the ECO stage. The ECO stage itself starts from
# sign-off's extraction of the final database (-D layout=final).
[vars]
layout = "eco"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$layout.odb"
gds = "build/flow/$layout.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vsb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vsb_shift.sdc"]

# PORT BUDGETS
# The scan ports carry no data in functional mode. Their paths into the first and
# out of the last flop of each chain get half the clk_core period outside.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# MACROS
[[macro]]
name = "fakeram_256x64"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and are stitched into chains after global placement; the RTL ties scan_out low"

# POWER
# Bump sites on M9, a bump every 50 um on each rail, three feed points along the
# strap under each bump.
[power]
mode = "func"
# The workload run's reference lines after their two warm-up lines. Its second
# part, the worst supported line, is left out of the power figure.
from_ns = 6000
to_ns = 45000
macro_mw.fakeram_256x64 = 2.0   # the retry figure, taken for the pool banks too
sources.VDD = [["M9", 20.910, 9.260], ["M9", 20.910, 15.260], ["M9", 20.910, 21.260], ["M9", 70.910, 9.260], ["M9", 70.910, 15.260], ["M9", 70.910, 21.260], ["M9", 120.910, 9.260], ["M9", 120.910, 15.260], ["M9", 120.910, 21.260], ["M9", 170.910, 9.260], ["M9", 170.910, 15.260], ["M9", 170.910, 21.260], ["M9", 20.910, 59.260], ["M9", 20.910, 65.260], ["M9", 20.910, 71.260], ["M9", 70.910, 59.260], ["M9", 70.910, 65.260], ["M9", 70.910, 71.260], ["M9", 120.910, 59.260], ["M9", 120.910, 65.260], ["M9", 120.910, 71.260], ["M9", 170.910, 59.260], ["M9", 170.910, 65.260], ["M9", 170.910, 71.260], ["M9", 20.910, 109.260], ["M9", 20.910, 115.260], ["M9", 20.910, 121.260], ["M9", 70.910, 109.260], ["M9", 70.910, 115.260], ["M9", 70.910, 121.260], ["M9", 120.910, 109.260], ["M9", 120.910, 115.260], ["M9", 120.910, 121.260], ["M9", 170.910, 109.260], ["M9", 170.910, 115.260], ["M9", 170.910, 121.260]]
sources.VSS = [["M9", 58.410, 31.060], ["M9", 58.410, 37.060], ["M9", 58.410, 43.060], ["M9", 108.410, 31.060], ["M9", 108.410, 37.060], ["M9", 108.410, 43.060], ["M9", 158.410, 31.060], ["M9", 158.410, 37.060], ["M9", 158.410, 43.060], ["M9", 208.410, 31.060], ["M9", 208.410, 37.060], ["M9", 208.410, 43.060], ["M9", 58.410, 81.060], ["M9", 58.410, 87.060], ["M9", 58.410, 93.060], ["M9", 108.410, 81.060], ["M9", 108.410, 87.060], ["M9", 108.410, 93.060], ["M9", 158.410, 81.060], ["M9", 158.410, 87.060], ["M9", 158.410, 93.060], ["M9", 208.410, 81.060], ["M9", 208.410, 87.060], ["M9", 208.410, 93.060], ["M9", 58.410, 131.060], ["M9", 58.410, 137.060], ["M9", 58.410, 143.060], ["M9", 108.410, 131.060], ["M9", 108.410, 137.060], ["M9", 108.410, 143.060], ["M9", 158.410, 131.060], ["M9", 158.410, 137.060], ["M9", 158.410, 143.060], ["M9", 208.410, 131.060], ["M9", 208.410, 137.060], ["M9", 208.410, 143.060]]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_half_n", "rst_qtr_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_enable_sync.d", "u_ring.qtr_request", "u_ring.half_request", "u_ring.core_request", "u_ring.qtr_ack", "u_ring.half_ack", "u_ring.core_ack"]
reason = "configuration update toggle (u_ring.update, whose net synthesis names after the synchronizer input) and the status request and acknowledge toggles, between clk_ring and the PLL clocks"

[[crossing]]
scheme = "qualified"
from = ["u_ring.stream_enable", "u_ring.lines_per_tile", "u_ring.qtr_held", "u_ring.half_held", "u_ring.core_held"]
reason = "configuration and status words, held while their toggle passes a synchronizer and taken only after it moves"
