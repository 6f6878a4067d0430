# Braeburn-VSB

`vsb` is the four-camera CSI-2 to USB3 bulk bridge of a machine-vision chip, one flat ASAP7 block at 1.0625 GHz. Four receivers check header ECC and payload CRC-16 and unpack RAW8, RAW10 and RAW12 lines into a 20 KB line pool of ten fakeram_256x64 banks. A tiler groups whole lines into tiles, and a packer sends each tile as USB3 Vision leader, 1,024-byte payload and trailer packets with CRC-32. A retry buffer of four more banks holds every packet until the link layer acknowledges it and replays from any retry. The block runs on three phase-related clocks divided on the block (1.0625 GHz, 531.25 MHz, 265.625 MHz), a 100 MHz configuration ring clock, and a scan shift mode.

| Routed layout | Cells by unit | Clock tree |
|---|---|---|
| ![Routed layout, run R14](runs/final.png) | ![Placed cells by unit, run R14](runs/units.png) | ![Clock tree, run R14](runs/clock_tree.png) |

Run R14's ECO database (runs/r14_signoff.rst): pool banks in mirrored pairs along the north and south edges, retry banks the east-most pair on each edge, receivers in the west band, pool and crossbar in the middle, tiler, packer, retry buffer and egress toward the east edge.

## Since release 1.3

The RTL has changed since release 1.3, after its freeze, because a new bench check showed release 1.3's pool losing lines: the window held full for exactly 4,000 ns and then released lost lines at 1,650 of 14,016 reference-line phases, at a full tile queue or for want of a segment (runs/absorption_sweep.rst). A stream's lines now follow one another in the pool word by word, and the tile queue holds eleven tiles (Braeburn-VSB plan, sections "Lists", "Read engine", "Tiler" and "Absorption"; Braeburn-VSB design review, rows P8 to P13 and S1 to S9). The figure's end point also changed, to the first ingress word that the block refuses, as the specification now defines it.

On this RTL the bench meets the absorption goal, at 4,388.3 ns at the reference line and 4,135.2 ns at 248-byte lines at the worst of 42,160 swept phases, with no line lost in any 4,000 ns hold (runs/absorption_sweep.rst, RTL aac9d9c), so the absorption row has left signoff/pending. The RTL has been taken to global route only (run R15, runs/r15_global_route.rst), where it reads like R14. No `make signoff` has run on it, so no release is marked after 1.3, and the block is **not signed off**. Rows of the table below that name R14 are release 1.3's layout, on the RTL before this change.

## Release 1.3

Release 1.3 is commit b75094e, and this README's layout figures are run R14's (runs/r14_signoff.rst): one `make signoff` from a clean clone of b75094e into an empty build folder, without a restart. The commits after it add the mutant miters (formal/) and the ring run's write timing case, and change documents, run records, runs/signoff.csv and the pictures; none of them is an input of the layout. The mutant figures of the table come from CI on commit 807dcad, which has that bench case. Release 1.3 replaces release 1.2 (run R13, runs/r13_signoff.rst): its ECO rounds now route in sessions of their own and fail on violations left, and a last round repairs hold in scan shift at FF, which R13 signed off at +5.8 ps and R14 at +6.3 ps. Releases 1.1 (R12) and 1.0 (R11) came before.

Release 1.3 was not signed off. Its sign-off gave SIGNOFF OPEN with one item open: the absorption goal, which ten banks of whole segments could not meet at the reference line. Every other sign-off check passes (27 in all), and every own check passes, the views check included. The hand-off views are in `build/flow/views` after `make views` (doc/integration.rst).

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, func | WNS >= 0 at SS | +5.9 ps at SS (TNS 0); +183.0 ps at TT, +244.4 ps at FF | R14 sign-off |
| Hold, func | >= 0 | +10.4 ps at SS, +10.0 ps at TT, +7.3 ps at FF | R14 sign-off |
| Setup and hold, shift | >= 0 | setup +4,177.2 ps at SS; hold +9.2 / +11.3 / +6.3 ps at SS / TT / FF | R14 sign-off |
| Sustained throughput, four cameras | >= 16 Gbps | 17.58 Gbps (1,376-byte lines; 17.60 with 1,600-byte lines), every camera at 4.388 Gbps or more, 4.4 Gbps offered each | bench `+test=workload`, commit 442d118 |
| Retry absorption, four cameras at 6 Gbps | >= 4,000 ns, and no line lost in a 4,000 ns hold | 4,388.3 ns at the reference line, 4,135.2 ns at 248-byte lines, at the worst of 42,160 phases; no 4,000 ns hold loses a line; limit case 3,491.4 ns. Release 1.3's RTL: 4,191.6 ns, but 1,656 holds lost lines | `make absorption-sweep` and `make bench-probes` on RTL aac9d9c; sign-off bench's lower bound 4,290.5 and 4,098.5 ns |
| Replay latency | <= 6 cycles | 3 cycles | bench `+test=retry` |
| Planned size | about 60,000 cells (plan, section "Size", corrected from 50,000) | 64,263 synthesized on the current RTL; release 1.3: 59,785 synthesized, 65,225 placed | R15 synthesis; R14 sign-off |
| Utilization | 56% at the floorplan | 57.8% at the floorplan on the current RTL; release 1.3: 55.7% at the floorplan, 61.9% routed | R15; R14 |
| Outline | 1.4:1, wider than tall, fixed at RTL freeze | 213.84 x 153.36 um die (32,794.5 um2), 209.52 x 149.04 um core, 1.406 | R14 sign-off goal `die_area_um2` |
| SLVT share | <= 32% of cells | 4.5% of 65,225 cells | R14 `check-vt-share` |
| Scan | every flop in a chain | 8 chains of 1,204 or 1,205 flops, 9,636 flops, each shifted back exactly | R14 `check-scan-shift` |
| Reset outputs known (four-state) | no unknown control output | passes | R14 `check-xprop-reset` |
| Insertion at SS, mean | 350 / 420 / 420 ps (our window 30 ps) | clk_core 364.5, clk_half 402.0, clk_qtr 408.4 ps | R14 `check-clock-tree` |
| Skew within a domain | <= 80 ps | 22.2 / 48.4 / 31.0 ps | R14 `check-clock-tree` |
| Skew at crossing flops | <= 80 ps | core/half 67.4, core/qtr 56.8, half/qtr 46.7 ps | R14 `check-clock-tree` |
| Static IR drop | <= 3% per rail | 1.92% VDD, 2.68% VSS; power 68.8 mW at TT on the reference lines | R14 sign-off |
| DRC, LVS, routing | clean | 0 violations, LVS clean, 0 opens and 0 shorts | R14 sign-off |
| Hand-off views against the flat block | within 3 ps per port group | 70 slacks in func and shift at SS and FF, at most 1.2 ps apart; the abstract matches the ports, sides and layers | R14 `check-views` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.5% and 99.2%; 29 of 30 and 18 of 20 | CI on 51f5062 (current RTL and sign-off bench) |

## Open items and known weaknesses

- **Layout of the current RTL not signed off**: the shared-segment RTL has run to global route only (R15: setup +0.7 / +9.4 / +92.5 ps, no overflow, floorplan 57.8% full, 0.2 points inside the check's bar of 58%). Detailed routing, the ECO stage, the views, sign-off and the own checks on it have not run. The target table's layout rows are release 1.3's (R14).
- **Absorption** (Braeburn-VSB plan, section "Absorption"): the bench reads 4,388.3 ns at the reference line and 4,135.2 ns at 248-byte lines at the worst of 42,160 swept phases, with no line lost in any 4,000 ns hold (runs/absorption_sweep.rst, RTL aac9d9c). The bench that sign-off runs may not reach inside the design, so it prints the start of the earliest lost line, a lower bound of the first refused word: 4,290.5 ns and 4,098.5 ns at its committed phases, but below 4,000 ns at 1,122 of the reference line's swept phases (down to 2,577.5 ns), where the figure itself stays at 4,388.3 ns or more. The after-sweep's worst reference phase (aligned starts, stop 14,400 ns) is the bench's aligned phase from commit 62de1de on. The sweep samples phases, so a worse phase can lie between those swept. The figure's refused word is found by probes bound into the receivers, the pool and the tiler, only in `make bench-probes` and the sweep. The bench that sign-off runs, on the RTL, the netlists and the mutants, has no probes and leaves out the room-loss rounds, the pool cases and `+test=shared`. The worst supported line that the estimate model finds, 492 to 512 bytes at four lines a tile (4,139 ns), is not measured by the bench, and 247-byte lines are not run. The hold's stopping rule (two tile cycles after the backlog has left) is the bench's own. The continuous-peak case (four cameras back to back at 6 Gbps before the stall) reads 3,491.4 ns and is a stated limit.
- **Line lengths are limited** (Braeburn-VSB plan, section "Supported line lengths"): lines of 1,025 to 1,371 bytes, 681 to 685 and a few short bands are not carried at 17.6 Gbps at any `LINES_PER_TILE`, and absorption holds only in the bands that the plan lists by lines per tile. The bands come from a model (`make estimates`) and the bench measures two cases only.
- **Three RTL changes after the freeze at 4e6194a**, each for a failing bench record: 630cd89 counts a header loss at the receiver, cbcce70 counts a line dropped for room there too, with a line tag so that a line also dropped by the pool counts once (`make drop-count-frozen` shows the counter case failing on the frozen RTL), and aac9d9c shares segments and deepens the tile queue after the 4,000 ns hold lost lines (`make shared-drop-mutants` shows the new cases failing on two faulty copies).
- **Counters**: a line whose line start still waits in a receiver's own queue when that receiver alone is reset is discarded without a count, and a line open in the pool at that reset is counted only when its line end reaches the head of the pool's write queue, which waits while the tile queue is full (Braeburn-VSB interface, section "Status counters"). The bench checks the cut lines exactly and the discarded ones only within bounds. The ring's counter copies are not reset by `rst_ring_n`.
- **Clock tree targets pull against each other**: the specification's 350 ps on `clk_core` and 420 ps on the divided clocks put the two trees 70 ps apart, which leaves 10 ps of the 80 ps crossing skew for both trees' spread. The flow keeps `clk_core` high in its window and the divided clocks low, and the ECO's tree step swaps leaves at the crossing to bring the spread down. In R14 `clk_core` reads 364.5 ps (R8: 370.7) and the core/half crossing 67.4 ps (R8: 74.8).
- **Thin margins**: a block's hold reads 4 to 6 ps worse in flat timing at a level above, so the ECO's hold rounds leave 8 ps (R12: 5). R14 signed off at +5.9 ps of setup at SS, and hold of at least +9.2 ps at SS, +10.0 ps at TT and +6.3 ps at FF. Routing a hold round's new nets takes up to 2.2 ps of its 8 ps: R13's shift round at FF read 8.0 ps on its estimates and 5.8 ps once routed, so R14 has a last round at FF in scan shift on the finished wiring, which read 8.0 ps on its estimates and 6.3 ps routed. Nothing repairs hold after that round, and the functional FF hold (+7.3 ps) is left as the earlier rounds made it. The hold buffers cost `usb_tx_ready`'s setup at SS 28 ps (+50.4 ps in R12, +22.5 ps in R14). The ECO's slow-corner hold repair judges a path on the wires of the round before, and a round then routes every net of a changed cell again: in R11 that left `scan_in[0]` 8.7 ps short at SS, and in R14 8.5 ps before the last functional SS round repaired it (runs/r14_signoff.rst). The SS rounds repair hold on the finished wiring of the rounds before them. No round repairs hold at SS after the last FF round, which added 7 buffers, and sign-off reads +10.4 ps (func) and +9.2 ps (shift) there.
- **Mutants on the current RTL**: CI on commits 1d98e20 and 51f5062 catches 29 of 30 and 18 of 20. The survivors are 30 and 96, the same two pool changes as before (a room mark's tag bit, and `!report` stuck at 1), and 109, new to this draw: the ring's reset stuck at 0 where it clears `core_request`. 109 has no better test yet. The bench that sign-off runs leaves out the room-loss rounds and the pool cases, which need probes; `make bench-probes` runs them, but not against mutants. `make mutant-proofs` on the changed pool leaves both 30 and 96 undecided (k-induction fails: UNKNOWN after 74 and 32 s), so the target fails and both stand as survivors without a proof. The proofs below hold for release 1.3's pool only.
- **Mutants on release 1.3's RTL**: 29 of 30 and 19 of 20 are caught (CI on commit 807dcad; R14 sign-off, on the bench before that commit, caught 29 of 30 and 18 of 20). The directed run's room-loss rounds catch mutant 27 (the line tag's top bit inverted in the pool's room marks), and `make room-mark-mutant` shows them failing on a copy of the RTL with that change. Mutant 100 (the ring's update flop inverted for every reader) was held equivalent by reasoning until a formal miter showed it is not: its toggle moves in every idle `clk_ring` cycle, so a domain can take a new `STREAM_ENABLE` before the update has passed the synchronizer (runs/mutant_proofs.rst). The ring run now times writes against the receivers and catches it, and `make ring-update-mutant` shows that run failing on a copy of the RTL with the change. The two survivors left, 30 and 96, are proven equivalent at the pool's ports by k-induction (`make mutant-proofs`), under two assumptions that are pool assertions checked only in simulation: no data word and no line end arrive outside a line.
- **Estimates**: paths through the SRAMs rest on their typical-only Liberty under a 10% derate, and the macros' power on 2.0 mW each, so those slacks, the power and the IR drop are estimates.
- **Views**: the Liberty views are written by the flow's own script from the routed block (flow/views.tcl), since `write_timing_model` left out the `csi*` arcs and served one delay for setup and hold. The views check holds each port group within 3 ps of the flat block, in both modes at SS and FF. It reads each port's slack from the timing graph, since a path search from a whole group of inputs never ended in scan shift on R11's database, and it traces only the worst port's path. The views have not been used by a level above.
- **ECO pin access**: R13's and R14's DRT-1231 stops were not caused by new cells near the pin, as R13's record said, but by the pin's own net stored split on a gcell line over the pin (runs/eco_pin_access.rst). Each round now routes such nets again. Run again from R14's inputs, the functional FF round and the last round routed clean in one session each, with the same hold. A whole ECO stage with the change has not run. The retry in a new session stays for split ends that the router makes within a session.
- The leader timestamp lags a line's arrival while the tile queue is full (Braeburn-VSB interface states it). The phase rule on internal links is checked by RTL assertions in the bench runs; sign-off's bench builds do not report them separately.

## Test command

`make ci` is what CI runs (`.ci/run` installs what it needs first). It runs `signoff run signoff/vsb.toml --only lock,design,bench,coverage,mutants`, `make bench-probes` (the bench with probes bound into the receivers, the pool and the tiler: the shared-segment cases, the pool cases and the absorption figure at the first refused word), the flow through placement with its stage checks seen to fail on bad inputs, `signoff run --early` on the placed database, and the floorplan and scan check with its bad input. It ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout: synthesis to GDS, the ECO stage, the hand-off views, then the whole `signoff run`, the own checks (`make own-checks`: scan shift through every chain, four-state reset, SLVT share, clock insertion and skew, and the views against the flat block) and the run record's reports (`make timing-table timing-paths clock-corners unit-images`). Each part runs even when another fails, and the target fails where any of them fails. It takes two and a half to four hours on 10 threads (R12 alone on the machine: 46 minutes to the final database, 57 for the ECO stage, 12 for the views, 14 for sign-off, 8 for the own checks and 11 for the reports; R13, which shared the machine for its first 95 minutes and has more hold buffers: 57, 99, 12, 19, 13 and 13; R14, with two routing sessions in two of its rounds and a seventh round: 53, 132, 14, 18, 11 and 14) and runs outside CI. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv.

Other targets: `make bench` (every testbench run in Verilator), `make bench-long` (the sustained runs over 120 lines), `make absorption-sweep` (the phase sweep of runs/absorption_sweep.rst, with probes), `make shared-drop-mutants` (the shared-segment case on two faulty copies of the RTL, which must fail), `make drop-count-frozen` (the counter-delay case on the frozen RTL, which must fail), `make room-mark-mutant` (the room-loss rounds on a copy of the RTL with sign-off's mutant 27, which must fail), `make ring-update-mutant` (the ring run on a copy of the RTL with sign-off's mutant 100, which must fail), `make mutant-proofs` (SymbiYosys miters: mutants 30 and 96 proven equivalent, 100's counterexample found), `make mutant-proofs-bad` (each miter on a nearby mutant, which must fail), `make cases` (test cases from the reference model), `make estimates` (the plan's pool and window estimates), `make model` (the Murphi retry models, needs the Debian package rumur), `make flow-place`, `make own-checks`, `make own-checks-bad` (each own check on its bad input), and for the back end `make cts`, `make route`, `make final`, `make eco`, `make eco-route-bad` (an ECO route cut short, which the route check must refuse), `make views`, `make timing-table`, `make timing-paths`, `make clock-corners` and `make unit-images`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout (with its Python module) and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Murphi models use rumur, and the mutant proofs SymbiYosys with Yices. Only SIGNOFF PASS from `signoff` counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | testbench, its case files (tests/cases, generated by model/), and the own checks' benches |
| model/ | Python reference model, and the pool and window estimate model |
| murphi/ | retry protocol models |
| formal/ | SymbiYosys miters of the surviving mutants |
| constraints/ | SDC for the func and shift modes |
| flow/, mk/ | Yosys and OpenROAD scripts, one per stage, and their make targets |
| scripts/ | CI driver, the project's own checks and the absorption sweep |
| signoff/ | sign-off configuration, the locked limits, the pending list |
| doc/ | specification (plan.rst), interface, design review, integration notes |
| runs/ | run table, run records, layout pictures |
