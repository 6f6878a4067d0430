# Braeburn-VSB

`vsb` is the four-camera CSI-2 to USB3 bulk bridge of a machine-vision chip, one flat ASAP7 block at 1.0625 GHz. Four receivers check header ECC and payload CRC-16 and unpack RAW8, RAW10 and RAW12 lines into a 20 KB line pool of ten fakeram_256x64 banks. A tiler groups whole lines into tiles, and a packer sends each tile as USB3 Vision leader, 1,024-byte payload and trailer packets with CRC-32. A retry buffer of four more banks holds every packet until the link layer acknowledges it and replays from any retry. The block runs on three phase-related clocks divided on the block (1.0625 GHz, 531.25 MHz, 265.625 MHz), a 100 MHz configuration ring clock, and a scan shift mode.

| Routed layout | Cells by unit | Clock tree |
|---|---|---|
| ![Routed layout, run R18](runs/final.png) | ![Placed cells by unit, run R18](runs/units.png) | ![Clock tree, run R18](runs/clock_tree.png) |

Run R18's ECO database (runs/r18_signoff.rst), the same pictures as R17's: pool banks in mirrored pairs along the north and south edges, retry banks the east-most pair on each edge, receivers in the west band, pool and crossbar in the middle, tiler, packer, retry buffer and egress toward the east edge.

## Release 1.5: run R18, SIGNOFF PASS

The RTL of commit 84455f3 mends two faults of release 1.4 (Braeburn-VSB design review, rows V1 to V4):

- With write points inside segments, as traffic of other lengths leaves them, release 1.4's tiles of 256 words could span nine segments, and a 4,000 ns hold lost a line at 505-byte lines four to a tile and at 248-byte lines eight to a tile. A tile of several lines now takes at most 224 words, so it spans at most eight segments wherever it starts. Those lines now go three and seven to a tile, and the plan's supported line lengths were derived again (below).
- A frame end that found its receiver's queue full was dropped, and its tile stayed open until a later frame end. It now waits in the receiver and goes out ahead of the stream's next line start.

The bench that sign-off runs holds the absorption goal and the 4,000 ns hold at the worst phases with write points inside segments of the reference line, 248 and 505 bytes, and `make release-cases` shows its new cases failing on release 1.4's RTL. The layout check measures starting utilization after the scan swap: 60.5%, a listed miss.

Run R17 (runs/r17_signoff.rst) took this RTL from a clean clone of c73a7a1 through the ECO stage and the views, and `make signoff` ran at b345a13 in the same clone. While the ECO rounds ran, the clone was fast-forwarded to f375f47, which lets the last stage raise the core tree 5 ps closer to its window's top, before that stage began. No input of a stage that had already run changed, so make ran every stage once. Sign-off gave SIGNOFF FAIL on one M3 corner-spacing marker between two signal nets, which the ECO stage's router had not reported, and passed the other 27 checks.

Release 1.5 is commit 2e498bd. Run R18 (runs/r18_signoff.rst) continued R17 in the same clone and build folder at 2e498bd, which adds a routing repair stage after the last ECO stage: sign-off's routing check judges the sized database, and each marker's nets are routed again around an obstruction over its spot. R17's last ECO database was copied by hand to the stage's new input name, since its inputs had not changed, and make ran the repair, the views, sign-off, the own checks and the reports. **R18 is SIGNOFF PASS**, 28 checks passed, and every own check passed. `signoff run --release` on R18's databases in the same clone, with R18's record in runs/signoff.csv, also gave SIGNOFF PASS, 29 checks with the record's 18 figures compared. Its figures equal R17's but the wire length (one um less), and the figures of this README are R18's unless a row names another source. R18 reused R17's stages up to the last ECO stage, and no clean rebuild from the final commit was run. The commits after 2e498bd change the repair's bad-input target, add the waiting frame end's proof (`make frame-end-proof`, outside the layout) and change documents, and CI runs the bench of the latest commit.

## Release 1.4

Release 1.4 (commit c4b1184, run R16, RTL aac9d9c) was the signed-off layout before release 1.5: SIGNOFF PASS with every own check passing. Its RTL has the two faults above. R16 was restarted twice after its ECO rounds (runs/r16_signoff.rst). Release 1.3 (commit b75094e, run R14) was not signed off: its absorption goal stayed open at 2,140.8 ns. Releases 1.2 (R13), 1.1 (R12) and 1.0 (R11) came before.

## Targets

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, func | WNS >= 0 at SS | +1.5 ps at SS (TNS 0); +168.5 ps at TT, +216.1 ps at FF | R18 sign-off |
| Hold, func | >= 0 | +13.9 ps at SS, +10.6 ps at TT, +6.4 ps at FF | R18 sign-off |
| Setup and hold, shift | >= 0 | setup +4,189.9 ps at SS; hold +20.9 / +14.1 / +5.8 ps at SS / TT / FF | R18 sign-off |
| Sustained throughput, four cameras | >= 16 Gbps | 17.58 Gbps (1,376-byte lines; 17.60 with 1,600-byte lines), every camera at 4.394 Gbps or more, 4.4 Gbps offered each | bench `+test=workload` (testbench 8e05633, RTL 84455f3); R18 sign-off reads 17.58 Gbps (testbench b345a13) |
| Retry absorption, four cameras at 6 Gbps | >= 4,000 ns, and no line lost in a 4,000 ns hold | with write points inside segments: 4,388.3 ns at the reference line (`LINES_PER_TILE` 1 and 8, 216 phases each), 4,340.3 ns at 248-byte lines (`LINES_PER_TILE` 8, seven a tile, 312 phases) and 4,197.3 ns at 505-byte lines (`LINES_PER_TILE` 4, three a tile, 248 phases), no 4,000 ns hold losing a line; limit case 4,157.8 ns | `make absorption-sweep SWEEP_FLAGS=--inside` with the probe bench of 62b6554 on RTL 84455f3; R18 sign-off's bench (testbench b345a13) prints its port-level bound at its kept phases: 4,290.5 ns in `+test=absorption`, 4,100.4 ns in `+test=absorption_lines` |
| Replay latency | <= 6 cycles | 3 cycles | bench `+test=retry`, R18 sign-off |
| Planned size | about 50,000 cells; the plan (section "Size") counts about 65,000 by unit | 65,239 synthesized, 70,999 placed | R18 sign-off |
| Utilization | 56% at the start, within two points | 60.5% after the scan swap, a listed miss; 64.6% routed | layout check on the scan swap database (RTL 84455f3, CI); R18 sign-off |
| Outline | 1.4:1, wider than tall, fixed at RTL freeze | 213.84 x 153.36 um die (32,794.5 um2), 209.52 x 149.04 um core, 1.406 | R18 sign-off goal `die_area_um2` |
| SLVT share | <= 32% of cells | 4.8% of 70,999 cells | R18 `check-vt-share` |
| Scan | every flop in a chain | 8 chains of 1,324 or 1,325 flops, 10,593 flops, each shifted back exactly | R18 `check-scan-shift` |
| Reset outputs known (four-state) | no unknown control output | passes | R18 `check-xprop-reset` |
| Insertion at SS, mean | 350 / 420 / 420 ps (our window 30 ps) | clk_core 371.0, clk_half 405.9, clk_qtr 402.8 ps | R18 `check-clock-tree` |
| Skew within a domain | <= 80 ps | 26.9 / 59.1 / 17.1 ps | R18 `check-clock-tree` |
| Skew at crossing flops | <= 80 ps | core/half 75.0, core/qtr 31.6, half/qtr 45.0 ps | R18 `check-clock-tree` |
| Static IR drop | <= 3% per rail | 1.95% VDD, 2.70% VSS; power 69.9 mW at TT on the reference lines | R18 sign-off |
| DRC, LVS, routing | clean | DRC 0 violations, LVS clean, 0 opens and 0 shorts, no routing marker (R17's one marker repaired by the routing repair stage) | R18 sign-off |
| Hand-off views against the flat block | within 3 ps per port group | 70 slacks in func and shift at SS and FF, at most 1.1 ps apart; the abstract matches the ports, sides and layers | R18 `check-views` |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.5% and 99.2%; 30 of 30 and 19 of 20 | R18 sign-off |

## Open items and known weaknesses

- **Routing repair**: sign-off's routing check found a marker in R17 that the ECO rounds' router had reported clean, and routing one of its nets again drew the same shape. The repair stage after the last ECO stage asks sign-off's routing check for markers on the sized database and routes each marker's nets again around an obstruction over its spot (runs/r18_signoff.rst). Its own check runs `check_drc` only 2 um round each spot, since `check_drc` over a box also reports shapes cut at the box's edges; what the new wires do elsewhere rests on the router's own check and on sign-off. The stage costs about 12 minutes of sign-off's routing check and 18 of routing even where there is no marker. `make eco-drc-bad` needs a run whose sized database had a marker. R18 reused R17's stages up to the last ECO stage, copying its database to the stage's new input name, and no clean rebuild from the final commit was run.
- **Thin hold margin in scan shift**: hold at FF in scan shift is +5.8 ps, below the 6 ps that the block means to keep, since hold inside a block reads 4 to 6 ps worse when the chip is timed flat at the level above. The last stage's shift round repaired to 8 ps on its estimates, and routing its 1,277 nets left +3.8 ps on its own extraction. No round repairs hold after the last setup round.
- **Hold buffers cost setup at SS, and setup is thin**: a fast-corner hold round loads one corner and cannot see setup at SS. In R17 the rounds' buffers took clk_core to -14.5 ps at SS and the last stage's shift round took clk_qtr to -13.1 ps, at the receiver's line tag. The last setup round repaired both with three Vt swaps and two upsizes, and sign-off reads +1.5 ps, the round's estimate (R17 and R18). The first round's setup repair read +10.0 ps on its estimate and -5.7 ps after routing and extraction, so a round's estimate can miss by 15 ps.
- **Core tree moved on the routed block**: the tree step's leaf swaps left the clk_core/clk_half crossing at 97.3 ps with the core tree at 348.4 ps. The last stage slows the core tree's root levels on the routed database, which takes clk_core to 371.0 ps at sign-off (target 350 +- 30) and the crossing to 75.0 ps. That needed the stage to raise the core tree to 5 ps below its window's top (f375f47), where 10 ps had stopped it at 82.5 ps. The specification's 350 ps on `clk_core` and 420 ps on the divided clocks put the two trees 70 ps apart, which leaves 10 ps of the 80 ps crossing skew for both trees' spread, so the core tree sits high in its window.
- **Absorption** (Braeburn-VSB plan, sections "Absorption" and "Figures"): with write points inside segments the bench reads 4,388.3 ns at the reference line, 4,340.3 ns at 248-byte lines and 4,197.3 ns at 505-byte lines, with no line lost in any 4,000 ns hold, over 992 phases (runs/absorption_sweep.rst, RTL 84455f3). That sweep drew 200 random phases a setting, against 14,000 in the sweeps from segment starts, so its worst phases are coarser upper bounds. Its write points come from one kind of lead traffic (lines of 31 and 8 words after a reset), and earlier traffic of other lengths leaves other free-list orders. The bench that sign-off runs has no probes. At each kept phase it prints a port-level bound: the start of the earliest line that the endless stall loses, or 4,000 ns where that start is earlier and the hold of the same phase loses no line (4,290.5 and 4,100.4 ns). The two holds alone that lose lines on release 1.4's RTL use a translation of the reported phase (a 1,010 ns line period at 505 bytes rather than 1,024 ns, and write points at word 31). The figure's refused word is found by probes bound into the receivers, the pool and the tiler, only in `make bench-probes` and the sweep. The bench that sign-off runs, on the RTL, the netlists and the mutants, leaves out the room-loss rounds, the pool cases and `+test=shared`. The hold's stopping rule (two tile cycles after the backlog has left) is the bench's own. The continuous-peak case (four cameras back to back at 6 Gbps before the stall) reads 4,157.8 ns with probes and is a stated limit.
- **Line lengths are limited** (Braeburn-VSB plan, section "Supported line lengths"): with a tile held to 224 words, lines of 1,025 to 1,371 bytes, 897 to 906, 593 to 685, 449 to 457 and a few short bands are not carried at 17.6 Gbps at any `LINES_PER_TILE`. Absorption holds only in the bands that the plan lists by lines per tile: 1,428 to 1,776 and 1,785 to 1,832 bytes at one line a tile, 712 to 896 at two, 472 to 592 at three, 352 to 448 at four, 288 to 352 at five, 248 to 296 at six, 212 to 256 at seven and 184 to 224 at eight. Lines of 1,777 to 1,784 bytes lose a hold after the release and are not supported. These bands come from the pool model with write points inside segments (`make estimates`), swept in steps of 16 bytes and then at every word count inside the bands, not from the RTL. The bench measures three lengths on the RTL (1,600, 248 and 505 bytes).
- **Four RTL changes after the freeze at 4e6194a**, each for a failing bench record: 630cd89 counts a header loss at the receiver, cbcce70 counts a line dropped for room there too, with a line tag so that a line also dropped by the pool counts once (`make drop-count-frozen` shows the counter case failing on the frozen RTL), aac9d9c shares segments and deepens the tile queue after the 4,000 ns hold lost lines (`make shared-drop-mutants` shows the new cases failing on two faulty copies), and 84455f3 holds a tile to 224 words and keeps a frame end that finds its receiver's queue full (`make release-cases` and `make frame-end-mutants` show the new cases failing on release 1.4's RTL and on two faulty receivers).
- **Counters**: a line whose line start still waits in a receiver's own queue when that receiver alone is reset is discarded without a count, and a line open in the pool at that reset is counted only when its line end reaches the head of the pool's write queue, which waits while the tile queue is full (Braeburn-VSB interface, section "Status counters"). A line dropped for room and then cut by its receiver's reset counts once (`+test=shared` case room_loss_then_reset). The bench checks the cut lines exactly and the discarded ones only within bounds. The ring's counter copies are not reset by `rst_ring_n`.
- **Mutants on the current RTL**: R18's sign-off, like R17's, catches 30 of 30 and 19 of 20. Sign-off proved one more equivalent and set others aside by rule (changes to a RAM's idle pins, unused reads, order of words or scan mode). The survivor is 96 (`!report` stuck at 1 in the pool's write queue), proven equivalent at the pool's ports by k-induction (`make mutant-proofs`), under pool assertions that are checked only in simulation. The room-mark mutation (31 in this draw) survived the bench until b345a13, which runs the first room-loss round without probes. The earlier draw's 30 (a line start clears its own room mark) and 109 (the ring's snapshot in reset) are answered in runs/mutant_proofs.rst and `make room-clear-mutant`.
- **Estimates**: paths through the SRAMs rest on their typical-only Liberty under a 10% derate, and the macros' power on 2.0 mW each, so those slacks, the power and the IR drop are estimates.
- **Views**: the Liberty views are written by the flow's own script from the routed block (flow/views.tcl), since `write_timing_model` left out the `csi*` arcs and served one delay for setup and hold. The views check holds each port group within 3 ps of the flat block, in both modes at SS and FF. It reads each port's slack from the timing graph, since a path search from a whole group of inputs never ended in scan shift on R11's database, and it traces only the worst port's path. The views have not been used by a level above.
- **ECO rounds**: every ECO round of R17 routed clean in one session. Each round routes again the nets cut on a gcell line over their own pin (39 to 65), so two rounds that found nothing to repair still took 49 minutes, and the rounds took 176 minutes in all. The retry in a new session stays for split ends that the router makes within a session.
- **Starting utilization** misses its target. The netlist that is placed, with every flop already swapped for its wider scan twin, fills 60.5% of the core against 56%, outside the layout check's two-point bar. The outline is fixed at RTL freeze, so the miss stands in signoff/pending and the layout check reports it as a listed miss.
- **Bench cases of release 1.5**: the two holds alone that lose lines on release 1.4's RTL use a translation of the reported phase (a 1,010 ns line period at 505 bytes rather than 1,024 ns, and write points at word 31), and `make release-cases` runs them on that RTL with the bench's own quota check held at 256 words (`+quota_words=256`), since the check would stop the run first. The case of line headers behind a waiting frame end hits the cycle in which the frame end leaves in one round of 24, and depends on the current queue sizes. The statement that a waiting frame end leaves at most one free entry in the receiver's queue is proven by k-induction on the receiver alone (`make frame-end-proof`, properties bound into the RTL from formal/rx_wait_props.sv), from the receiver's first reset on and outside its reset; the proof runs outside CI and outside sign-off.
- **Not run on R18**: a clean rebuild from the final commit. `make own-checks-bad` ran on R18's databases after the run, and every own check rejected its bad input. `make bench-long` (BENCH PASS, 17.60 and 17.58 Gbps over 120 lines) and `make mutant-proofs` (every miter as expected) ran at 04f7ca8 on RTL 84455f3. At the worst supported line over 120 lines, cameras 1 and 2 deliver 4.393 of the 4.4 Gbps offered, and their latency grows by about 500 ns from the first measured tile to the last.
- The leader timestamp lags a line's arrival while the tile queue is full (Braeburn-VSB interface states it). The phase rule on internal links is checked by RTL assertions in the bench runs; sign-off's bench builds do not report them separately.

## Test command

`make ci` is what CI runs (`.ci/run` installs what it needs first). It runs `signoff run signoff/vsb.toml --only lock,design,bench,coverage,mutants`, `make bench-probes` (the bench with probes bound into the receivers, the pool and the tiler: the shared-segment cases, the pool cases and the absorption figure at the first refused word), the flow through placement with its stage checks seen to fail on bad inputs, `signoff run --early` on the placed database, and the floorplan and scan check with its bad input. It ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout: synthesis to GDS, the ECO stage, the hand-off views, then the whole `signoff run` with the own checks beside it (`make own-checks`: scan shift through every chain, four-state reset, SLVT share, clock insertion and skew, and the views against the flat block), and then the run record's reports (`make timing-table timing-paths clock-corners unit-images`). Each part runs even when another fails, and the target fails where any of them fails. It takes three to six hours on 10 threads (R16: 64 minutes to the final database, 106 for the ECO rounds, 29 for the last ECO stage; R17, on a machine that also ran sweeps, bench builds and CI: 88, 176 and 45, then 15 for the views and 30 for sign-off with the own checks; R18's routing repair stage: 12 minutes of sign-off's routing check and 18 of routing) and runs outside CI. `SIGNOFF_FLAGS=--record` renews runs/signoff.csv.

Other targets: `make bench` (every testbench run in Verilator), `make bench-long` (the sustained runs over 120 lines), `make absorption-sweep` (the phase sweep of runs/absorption_sweep.rst, with probes), `make shared-drop-mutants` (the shared-segment case on two faulty copies of the RTL, which must fail), `make word-boundary-mutants` (the 247-byte case on two faulty copies, which must fail), `make release-cases` (the two holds with write points inside segments and the frame end behind a full queue on release 1.4's RTL, which must fail), `make frame-end-mutants` (the line headers behind a waiting frame end on two faulty receivers, which must fail), `make room-clear-mutant` (the room-loss and reset case on a copy with sign-off's mutant 30, which must fail), `make drop-count-frozen` (the counter-delay case on the frozen RTL, which must fail), `make room-mark-mutant` (the first room-loss round, run without probes in `+test=directed`, on a copy of the RTL with the room-mark mutation that sign-off's draw numbers 31, which must fail), `make ring-update-mutant` (the ring run on a copy of the RTL with sign-off's mutant 100, which must fail), `make mutant-proofs` (SymbiYosys miters: 96 and release 1.3's 30 proven equivalent, 109 proven outside the interface's allowance, counterexamples for 100, 109 and the current 30), `make mutant-proofs-bad` (each miter on a nearby mutant, which must fail), `make frame-end-proof` (the waiting frame end's properties proven on the receiver, a waiting frame end with one free entry reached, and the properties failing on the receiver of the room_one fault), `make cases` (test cases from the reference model), `make estimates` (the plan's pool and window estimates), `make model` (the Murphi retry models, needs the Debian package rumur), `make flow-place`, `make own-checks`, `make own-checks-bad` (each own check on its bad input), and for the back end `make cts`, `make route`, `make final`, `make eco`, `make eco-route-bad` (an ECO route cut short, which the route check must refuse), `make eco-drc-bad` (the routing repair's check on the unrepaired database, a marker line out of form and a routing report with an open net, each of which must be refused), `make views`, `make timing-table`, `make timing-paths`, `make clock-corners` and `make unit-images`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout (with its Python module) and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Murphi models use rumur, and the mutant proofs SymbiYosys with Yices. Only SIGNOFF PASS from `signoff` counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, tests/ | testbench, its case files (tests/cases, generated by model/), and the own checks' benches |
| model/ | Python reference model, and the pool and window estimate model |
| murphi/ | retry protocol models |
| formal/ | SymbiYosys miters of the surviving mutants, and the receiver's waiting frame end properties |
| constraints/ | SDC for the func and shift modes |
| flow/, mk/ | Yosys and OpenROAD scripts, one per stage, and their make targets |
| scripts/ | CI driver, the project's own checks and the absorption sweep |
| signoff/ | sign-off configuration, the locked limits, the pending list |
| doc/ | specification (plan.rst), interface, design review, integration notes |
| runs/ | run table, run records, layout pictures |
