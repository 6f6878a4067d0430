# Braeburn-VSB

`vsb` is the four-camera CSI-2 to USB3 bulk bridge of a machine-vision chip, one flat ASAP7 block at 1.0625 GHz. Four receivers check header ECC and payload CRC-16 and unpack RAW8, RAW10 and RAW12 lines into a 20 KB line pool of ten fakeram_256x64 banks. A tiler groups whole lines into tiles, and a packer sends each tile as USB3 Vision leader, 1,024-byte payload and trailer packets with CRC-32. A retry buffer of four more banks holds every packet until the link layer acknowledges it and replays from any retry. The block runs on three phase-related clocks divided on the block (1.0625 GHz, 531.25 MHz, 265.625 MHz), a 100 MHz configuration ring clock, and a scan shift mode.

![Placed layout, run R2](runs/place.png)

Placed design from run R2 (runs/r2_placement.rst): pool banks in mirrored pairs along the north and south edges, retry banks the east-most pair on each edge, logic in the middle band.

## Status

The RTL, its specification, the protocol models, the testbench and the flow through placement are in. The design is **not signed off**: the one routed layout (R5) is of older RTL and misses slack and slew, and the open items are listed in signoff/pending. Figures below come from commit e47a211 (run R3 and the bench at that commit) unless a row says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at SS, clk_core / clk_half / clk_qtr | WNS >= 0 | +3.7 / +15.4 / +41.4 ps, placed, ideal clocks | R3 |
| Hold at FF | >= 0 | +0.0 ps placed (R3); +4.9 ps func and +4.8 ps shift after the tree (R4) | R3, R4 |
| Sustained throughput, four cameras | >= 16 Gbps | 17.91 Gbps | bench `+test=workload` |
| Retry absorption, four cameras at 6 Gbps | >= 4,000 ns | 3,986.5 ns (missed) | bench `+test=absorption` |
| Replay latency | <= 6 cycles | 3 cycles | bench `+test=retry` |
| Planned size | about 50,000 cells | 59,394 cells at 10 banks (R3); 58,661 at 10 and 57,137 at 8 banks in R1 | R1, R3 |
| Utilization at floorplan | 56% | 55.6% | R3 |
| Outline | 1.4:1, wider than tall | 209.52 x 149.04 um core, 213.84 x 153.36 um die, 1.406 | R2, R3 |
| SLVT share | <= 32% of cells | 4.7% of placed cells | R3 layout check |
| Scan | every flop on a chain | 8 chains of 1,194 flops (R3); each shifted back exactly in `make check-scan-shift` on R2's chains of 1,190 | R2, R3 |
| Reset outputs known (four-state) | no unknown control output | passes | `make check-xprop-reset` |
| Skew and insertion | 80 ps; 350 / 420 ps within 30 ps | clk_core 358 ps mean, 25 ps spread; clk_half 398 ps, 47 ps; clk_qtr 412 ps, 17 ps; crossing-flop skew not measured | R4 (RTL of b41808a) |
| Static IR drop | <= 3% per rail | passes signoff's ir check; power 68.0 mW | R5 |
| DRC, LVS, routing, antennas | clean | pass (0 router violations) | R5 (RTL of b41808a) |

## Open items and known weaknesses

- Not signed off. A layout of the current RTL (R6, runs/r5_signoff.rst) passed 23 sign-off checks; after the ECO stage only slew on 5 pins, the csi_clk output in shift (a shift SDC fault) and the absorption goal remain. Earlier, one routed layout (R5) came from the RTL of b41808a. Its whole `signoff run` passed placement, grid, routing, antennas, power, IR, DRC, LVS, clocks, equivalence, structure and crossings, and missed slack (setup -9.6 ps, small hold misses, csi_clk in shift), slew on 80 pins, gatesim and rtl (older RTL) and the absorption goal. A layout of the current RTL, the ECO stage and the views are open; signoff/pending lists each miss.
- Absorption reads 3,986.5 ns against the 4,000 ns goal. When the retry window fills, complete lines can still wait in the pool, which the plan's estimate did not allow for.
- Mutant survivors that still need better tests: a receiver's output-queue write count (`vsb_csi_rx`, `data_writes`), its report of header losses (`lost`), a word count of 0 counted as a length error, the pool's `in_line` update, its `push` of a report-only line end, the receiver's frame-end room check and the ring's update toggle. The bars are met (26 of 30, 17 of 20), but these survive.
- A line that a receiver loses at its header is reported through the pool's write queue, so during a long stall its count can reach `DROPPED_LINES` later than the 64 `clk_ring` cycles the interface states. The bench times only the first drop, a pool drop.
- Lines still in a receiver's output queue when that receiver alone is reset are lost without a count.
- The leader timestamp lags the line's arrival while the tile queue is full (the interface states this).
- The sustained-throughput figure starts each camera's window at its first leader, after its first line has arrived, so a bridge that only just keeps up reads about N/(N-1) high for N lines.
- The phase rule on internal links is checked by RTL assertions, which the bench runs turn on after the power-up reset; signoff's bench builds do not report them separately.

## Test command

`make ci` is what CI runs (`.ci/run` installs what it needs first). It runs `signoff run signoff/vsb.toml --only lock,design,bench,coverage,mutants`, the flow through placement with its stage checks seen to fail on bad inputs, `signoff run --early` on the placed database, and the floorplan and scan check with its bad input. It ends with a line `ci: N passed, N failed`.

Other targets: `make bench` (every testbench run in Verilator), `make cases` (regenerate the test cases from the reference model), `make model` (the Murphi retry models, outside CI, needs the Debian package rumur), `make flow-place`, `make flow-banks` (cell counts at 8 and 10 banks), `make own-checks`, and for the back end `make cts`, `make route`, `make final`, `make eco`, `make views`, `make signoff`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Murphi models use rumur. Only SIGNOFF PASS from `signoff` counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | testbench, its case files (tests/cases, generated by model/), and the own checks' benches |
| model/ | Python reference model |
| murphi/ | retry protocol models |
| constraints/ | SDC for the func and shift modes |
| flow/, mk/ | Yosys and OpenROAD scripts, one per stage, and their make targets |
| scripts/ | CI driver and the project's own checks |
| signoff/ | sign-off configuration, the locked limits, the pending list |
| doc/ | specification (plan.rst), interface, design review, integration notes |
| runs/ | run table, run records, layout picture |
