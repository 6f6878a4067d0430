# Braeburn-VSB

`vsb` is the four-camera CSI-2 to USB3 bulk bridge of a machine-vision chip, one flat ASAP7 block at 1.0625 GHz. Four receivers check header ECC and payload CRC-16 and unpack RAW8, RAW10 and RAW12 lines into a 20 KB line pool of ten fakeram_256x64 banks. A tiler groups whole lines into tiles, and a packer sends each tile as USB3 Vision leader, 1,024-byte payload and trailer packets with CRC-32. A retry buffer of four more banks holds every packet until the link layer acknowledges it and replays from any retry. The block runs on three phase-related clocks divided on the block (1.0625 GHz, 531.25 MHz, 265.625 MHz), a 100 MHz configuration ring clock, and a scan shift mode.

![Routed layout, run R8](runs/final.png)

Routed layout of run R8 after the ECO stage (runs/r8_signoff.rst): pool banks in mirrored pairs along the north and south edges, retry banks the east-most pair on each edge, logic in the middle band and the east column.

## Status

The design is **not signed off**: sign-off says SIGNOFF OPEN, with the absorption goal as its one open item. `make signoff` rebuilt the layout from a clean clone of commit 5890f6d to GDS (run R7), and ran the ECO stage, the views, sign-off and the own checks again at commits fa94c03 to 6a0470e (run R8). In R8, 27 sign-off checks pass, timing among them in both modes at every corner, and every own check passes. Figures below are R8's unless a row says otherwise, and runs/signoff.csv holds R8's recorded figures.

RTL freeze is declared at commit 4e6194a, whose RTL is unchanged since 8ea2d8c. The outline is fixed with it: a die of 213.84 x 153.36 um (32,794.5 um2) around a core of 209.52 x 149.04 um (31,226.9 um2, aspect 1.406), filled to 55.6% at the floorplan. From here an RTL change needs a reason from a report, a review or a failing test.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup, func | WNS >= 0 at SS | +8.2 ps at SS (TNS 0); +174.1 ps at TT, +219.7 ps at FF | R8 sign-off, `make timing-table` |
| Hold, func | >= 0 | +11.5 ps at SS, +7.6 ps at TT, +5.0 ps at FF | R8 sign-off |
| Setup and hold, shift | >= 0 | setup +4,223.6 ps at SS, hold +3.2 ps at FF | R8 sign-off |
| Sustained throughput, four cameras | >= 16 Gbps | 17.91 Gbps | bench `+test=workload` |
| Retry absorption, four cameras at 6 Gbps | >= 4,000 ns | 3,605.0 ns (missed); 4,267.0 ns from the workload state | bench `+test=absorption`, commit 6a0470e |
| Replay latency | <= 6 cycles | 3 cycles | bench `+test=retry` |
| Planned size | about 50,000 cells | 59,380 synthesized (53,396 logic), 63,793 placed | R8 sign-off |
| Utilization | 56% at the floorplan | 55.6% at the floorplan, 61.5% routed | R3, R8 |
| Outline | 1.4:1, wider than tall | 209.52 x 149.04 um core, 213.84 x 153.36 um die, 1.406 | R3 |
| SLVT share | <= 32% of cells | 4.5% of 63,793 cells | R8 `check-vt-share` |
| Scan | 8 chains, every flop | 8 chains of 1,194 flops, each shifted back exactly | R8 `check-scan-shift` |
| Reset outputs known (four-state) | no unknown control output | passes | R8 `check-xprop-reset` |
| Insertion at SS, mean | 350 / 420 / 420 ps, within 30 ps | clk_core 370.7, clk_half 411.6, clk_qtr 405.4 ps | R8 `check-clock-tree` |
| Skew within a domain | <= 80 ps | 60.8 / 40.5 / 16.6 ps | R8 `check-clock-tree` |
| Skew at crossing flops | <= 80 ps | core/half 74.8, core/qtr 39.4, half/qtr 40.9 ps | R8 `check-clock-tree` |
| Static IR drop | <= 3% per rail | 1.92% VDD, 2.66% VSS; power 68.1 mW at TT | R8 sign-off |
| DRC, LVS, routing | clean | 0 violations, LVS clean, 0 router violations | R8 sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.4% and 99.2%; 29 of 30 and 19 of 20 | R8 sign-off, CI |

## Open items and known weaknesses

- Absorption reads 3,605.0 ns against the 4,000 ns goal, at the worst phase of a sweep with the cameras at exactly 6.00 Gbps (signoff/pending). In that measurement the cameras run at their peak before the stall too, faster than eight packets in flight sustain with acknowledges 1.0 us late, so complete lines already wait in the pool when the window fills. The plan's estimate, which gave 4.44 us, assumed a drained pool. From the 16 Gbps workload state, with the cameras at their peak only once the window is full, the same run reads 4,267.0 ns at the worst of 200 start seeds (a note in the log, not the goal's figure; commit 6a0470e). Reaching 4 us from such a backlog would need lines to share segments or a larger pool, both changes of the architecture. The bench's earlier figure, 3,986.5 ns, came from 6.07 Gbps and a narrower sweep.
- Lines that a receiver loses at its header behind a full tile queue reach `DROPPED_LINES` only when its report leaves the pool's write queue. In sweeps of the absorption run that was up to 7.2 us after the loss (about 10% of the workload-state sweep's phases fail the bench's check on it; the committed phases pass). The interface bounds the age of a counter copy, not this delay, so it needs a decision in the specification or an RTL change.
- Two mutants survive, and both are equivalent at the ports: the pool's `in_line` update (the queue's order already implies it) and the ring's update toggle (a constant toggle reloads the copies every cycle, still within the stated 16 `clk_ring` cycles).
- Lines still in a receiver's output queue when that receiver alone is reset are lost without a count.
- The leader timestamp lags the line's arrival while the tile queue is full (the interface states this).
- The sustained-throughput figure starts each camera's window at its first leader, after its first line has arrived, so a bridge that only just keeps up reads about N/(N-1) high for N lines.
- The phase rule on internal links is checked by RTL assertions, which the bench runs turn on after the power-up reset; signoff's bench builds do not report them separately.
- Paths through the SRAMs rest on their typical-only Liberty under a 10% derate, so their slack is an estimate.
- Not run on R8: the Murphi retry models (`make model`, whose files have not changed since they last passed). The hand-off views were only read back by OpenROAD (the abstract is 213.84 x 153.36 um with 226 signal and 2 supply pins, and each corner's Liberty has the same 226 bits), not used in a timing run at a level above.

## Test command

`make ci` is what CI runs (`.ci/run` installs what it needs first). It runs `signoff run signoff/vsb.toml --only lock,design,bench,coverage,mutants`, the flow through placement with its stage checks seen to fail on bad inputs, `signoff run --early` on the placed database, and the floorplan and scan check with its bad input. It ends with a line `ci: N passed, N failed`.

Other targets: `make bench` (every testbench run in Verilator), `make cases` (regenerate the test cases from the reference model), `make model` (the Murphi retry models, outside CI, needs the Debian package rumur), `make flow-place`, `make flow-banks` (cell counts at 8 and 10 banks), `make own-checks`, and for the back end `make cts`, `make route`, `make final`, `make eco`, `make views` (GDS, LEF, Liberty per corner, netlist, SPEF and both modes' SDC in build/flow/views) and `make timing-table`.

`make signoff` rebuilds everything from a clean checkout to GDS, the ECO stage and the views included, then runs the whole `signoff run` and the own checks (`make own-checks`: scan shift through every chain, four-state reset, SLVT share, insertion and skew), and fails where any of them fails. It takes about two hours on 8 threads and runs outside CI.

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
