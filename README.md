# DINT

DINT is the DVB-RCS2 return-link burst deinterleaver and turbo codeword assembler of a satellite hub demodulator. It takes bursts of 6-bit soft symbols from two source-synchronous lanes, stores each burst striped over eight SRAM macros, and reads it back in turbo codeword order as duobinary couples on a forwarded-clock transmit port. It is one flat block in SystemVerilog on sky130 HD with a 75 MHz core clock, nine SRAM macros, APB4 control, full scan and clock gating.

![Routed block, run route12](runs/route12/routing.png)

The block is **not signed off**, and release 1.0 has not been made. The best routed layout is run route12 (`runs/route12.rst`): RTL of commit 1cb7914, flow of commit 5954594, routed clean to GDS and taken through a whole sign-off run (`signoff run signoff/dint.toml`, both modes, ss, tt and ff), which ended `SIGNOFF FAIL` with slack and electrical open. The figures below are route12's unless another run is named. Route12's own clock reports have been run again with the sign-off's extraction, which the project's scripts now use, and with it core_clk insertion at ss also misses its limit.

The newest routed layout is run route18 (`runs/route18.rst`): grt17a's global routes, with the flow of commit 14273b0, routed in detail to no violation at 12 threads. The sign-off's extraction, slack and electrical checks ran on its first detailed route, before its antenna round: setup -1.113 ns at ss in func (198 endpoints, TNS -112.8 ns, the worst in the window's loop), hold met in both modes at every corner (+0.011 ns at ff), 643 slew misses at ss and one capacitance miss, and the macro outputs at ff and the scan port buffers now pass. Its second antenna round, fill, DRC, LVS and the whole sign-off run have not finished, so route12 stays the layout with a whole sign-off run.

Since route12, at the head of the repository:

- The ECO stage has bounds (250 changed cells, 1,000 rerouted nets) and a detour check. On route12 (run eco12, `runs/eco12.rst`) it changed 109 cells and routed clean, but seven rerouted window nets went round the window, so the stage failed and nothing from it was taken. Measured for information only, the rejected result met hold everywhere, buffered both scan ports and had setup -2.361 ns at ss, but its detoured nets brought new slew and capacitance misses.
- The flow buffers every scan port at stitching, holds each macro's read-data registers at its `dout1` pins through global placement, repairs antennas with a ratio margin of 10 and routes clocks on met3 and met4 (runs place13, place13c and place13d, `runs/place13.rst`). A further repair of slew and capacitance after antenna repair stopped in the resizer with EST-0104 in all three runs and is not in the flow.
- Global routing now repairs timing a second time on the routed wires and, after antenna repair, routes the design again in full instead of incrementally (`runs/grt13e.rst`). On place13's tree the incremental route after antenna repair had left the loop at -2.542 ns; routed in full it came to -0.357 ns (TNS -3.28 ns, hold met, no overflow, run route15a). Most of what remains is clock skew: the capturing register's clock arrives 0.3 to 0.5 ns before the launching one. Detailed routing of that database reached no violation after 22 iterations (2 h 30 min at 12 threads); the stop came during its antenna round, before the stage wrote a database, so route15a has no extracted figure.
- The core_clk tree's balance now uses the delay stages' measured gains and checks every pass after legalization (run cts15). With placement parasitics the tree's skew fell from 0.384 to 0.200 ns at ss and its insertion from 3.329 to 3.228 ns. At global routing (run grt15) the gap between the loop's launch and capture clocks was 0.37 ns against 0.50 ns, and after antenna repair the block was at -0.580 ns (TNS -18.65 ns); the loop report's -0.244 ns had left out paths from window registers that synthesis renamed, and the report now takes every window register as a source.
- The tree stage now estimates clock wires on met3 and met4, where global routing puts them (run grt17, `runs/skew17.rst`). The estimate on met3 alone had made the tree's mostly vertical nets up to 25% too heavy, so the couple registers spread over 0.372 ns at global routing where the tree stage saw 0.178 ns. With the change they spread over 0.235 ns, and global routing ended at -0.290 ns, TNS -3.86 ns, hold +0.04 ns, the best global-routing figure so far. Most of the loop's remaining launch-capture gap is the 5% derate on clock paths that its registers do not share.
- Run route16 took grt15's global routes into detailed routing at 12 threads: no violation after 22 iterations in 2 h 29 min, then 662 antenna violations. The first antenna round put in 1,728 diodes, and its route started again from 45,848 violations and took 1 h 24 min. The second (78 violations, 202 diodes) was stopped after 1 h 16 min at 88 violations, before the stage wrote a database, so route16 has no extracted figure (`runs/route16.rst`). The antenna rounds after detailed routing, not the first route, now decide the route stage's time.
- Run place15, a placement without the global placer's buffers, took 2 h 35 min of placement repair and left the loop at -6.596 ns placed, and was not taken.
- A shorter form of the window's select-and-mark loop (run dr3, `runs/dr3.rst`) gained 0.51 ns at placement for 5,932 more cells and was not taken.
- Global routing ends with diodes on its final routes, with the global router's own incremental route of their nets (trial grt17a, `runs/grt17a.rst`): grt17's 775 antenna violations went to none with 2,379 diodes in 4 minutes, and setup went from -0.290 to -0.280 ns. Detailed routing of grt17a (route18) then found 265 violating nets where route16 found 662, and its first antenna round put in 484 diodes instead of 1,728, but that round's route still took 2 h 5 min, and a second round (35 nets, 59 diodes) was routing at the session's end.
- The final diodes can stand in the window's padding, and the stage's last placement check then stopped run clk18 (DPL-0033). The stage now drops the window's padding after them, as the ECO stage does (trial grt18l, `runs/grt18l.rst`); no whole global-routing stage has run with this yet.
- On route18's first detailed route the loop is at -1.113 ns against -0.280 ns at global routing, and nearly all of the loss is in its cells, which drive heavier loads than repair saw. The window's nets come out 15% heavier than the global-routing estimate, one in twenty by 39% or more, while the rest of the block matches it within 0.3% (`runs/route18.rst`).
- The hand-off views of route12 were written and read back (run handoff12, `runs/handoff12.rst`), and `views/` holds its LEF and Liberty models.

## Targets and results

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Throughput, lowest over bursts | at least 600 couples per 1000 cycles | 800 on the workload; 625 in the window's worst legal entry at WIN_DEPTH 8 (bench `window`) | bench at the head |
| Peak throughput | 1000 | 1000 | bench at the head |
| Latency, FIFO to first couple | at most 14 core cycles | 12 | bench at the head |
| Window model, every legal entry | at least 0.6 couples per cycle | 0.618 at WIN_DEPTH 8, 0.683 at 16 (`runs/model.rst`) | model |
| Cells | about 38,000 (ceiling 76,000 placed) | 59,249 synthesized, 66,315 placed, well above the estimate and reported as it is | place11, route12 |
| Die area | at most 7,500,000 um2 | 7,489,210 um2, die 3,454.4 x 2,168.0 um, core 3,429.8 x 2,140.6 um, 46.6% utilization placed | route12 |
| Setup, func | WNS at least 0 | **-1.113 ns at ss** (198 endpoints, TNS -112.8 ns, the worst in the window's select-and-mark loop), +1.620 at tt and +1.716 at ff (output setup), before the antenna round; route12: -3.082 ns at ss, 208 endpoints, TNS -408.8 ns | route18, route12 |
| Setup, shift | WNS at least 0 | +17.228 at ss, +17.980 at tt, +18.175 at ff (route12: +12.738, +15.335, +16.435) | route18, route12 |
| Hold, func and shift | at least 0 | +0.011 ns at ff, +0.074 at tt, +0.318 at ss in func, before the antenna round; route12: **-0.010 ns at ff** (2 endpoints) | route18, route12 |
| core_clk insertion (own report, sign-off extraction) | 3.5 ns at ss | **3.631 ns at ss** (3.371 ns with the flow's own extraction), 1.292 ns at ff | route12 |
| core_clk skew (same) | 0.6 ns | **0.832 ns at ss**, 0.289 ns at ff | route12 |
| Lane data-minus-clock spread | 1.5 ns | 0.032 and 0.064 ns at ss, 0.010 and 0.022 ns at ff | route12 |
| Lane clock insertion | 2.0 ns | 1.133 and 1.088 ns at ss, 0.432 and 0.414 ns at ff | route12 |
| Transmit clock-to-pin spread | 1.0 ns at both corners | 0.501 ns at ss, 0.330 ns at ff | route12 |
| Clock pin slew (sign-off clocks check) | 150 ps at tt | pass | route12 |
| Slew and capacitance (sign-off) | 1 ns, Liberty limits | **643 pins over the slew limit at ss** (34 at tt, 4 at ff), 1 over capacitance at ss; macro outputs at ff and port buffers pass; route12: 1,216 slew and 18 capacitance misses, two macro outputs at ff, two bare scan ports | route18, route12 |
| Global routing overflow | none | 0 | route12, place13, place13c |
| Detailed routing, antenna | no violation | 0 after 22 iterations and five antenna rounds; antenna check passes | route12 |
| DRC, LVS | clean | DRC: 236 KLayout rules, no marker. LVS: pass (11 of 11) | route12 |
| Static IR drop | 3% per rail | 0.91 mV on VDD and 0.88 mV on VSS (0.05%), fed from the met5 pins; an estimate, since it rests on the macros' estimated power | route12 |
| Power on the workload | reported | 135.8 mW, func at tt; the macros' share (90.2 mW) rests on their typical Liberty and the 6 mW a macro set in the sign-off configuration, so it is an estimate | route12 |
| Gate simulation, equivalence, crossings, structure | pass | pass (24 of 24, 6 of 6, 11 of 11, 7 of 7) | route12 |
| rtl check | pass | pass | route12 |
| Scan shift, every chain | pass | pass on the final netlist, all eight chains | route12 |
| Four-state after reset | no unknown control output | pass on the final netlist | route12 |
| Hand-off views read back | pass | LEF, two SDC and three Liberty models pass (646 arcs a corner within 1 ps) | handoff12 |
| Coverage | 90% of lines and branches | 99.8% of lines (1,288 of 1,290), 99.4% of branches (509 of 512) | bench at the head |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20; the four survivors are equivalent, with their reasons in `doc/testplan.rst` | bench at the head (route12: 26 of 30, 18 of 20) |

## What is closed and what is open

Closed: the specification, the interface with the outcome wherever requests meet (`doc/interface.rst`), the integration notes (`doc/integration.rst`), the test plan (`doc/testplan.rst`), the review table (`doc/design_review.rst`), the reference model with its sweep of all 165,529 legal waveform entries, the full RTL, the twelve-run self-checking testbench with the reset items of the requirements, constraints for the functional and scan shift modes, the flow from RTL to GDS with the floorplan, macro placement, pins, fences, power grid, scan flops, eight stitched chains, the designed core_clk tree, the balanced transmit clock and antenna repair, and the hand-off views with their read-back checks. Route12 routes clean and passes DRC, LVS, routing, antenna, crossings, equivalence, rtl, gate simulation, structure, grid, ir, clocks and the bench goals; the scan shift and four-state simulations pass on its final netlist.

Open, each with its figure in `signoff/pending`:

- Setup of the window's select-and-mark loop at ss (DR2): -1.113 ns on route18's first detailed route (route12: -3.082 ns). Global routing of the same database was at -0.280 ns (grt17a), short of the +0.3 ns at which detailed routing should start, and routing then cost the loop 0.83 ns, nearly all in cells that drive the window's routed nets, which come out 15% heavier than the global-routing estimate (`runs/route18.rst`). The loop's logic is 8.6 ns, and placement adds about 4 ns of loaded cells and buffers (`runs/place13.rst`). A clock root shared by the window's gated and ungated registers gave the worst pair 0.107 ns of pessimism back but left global routing at -1.209 ns and was not taken (`runs/clk18.rst`).
- Slew and capacitance: 643 slew misses and one capacitance miss at ss on route18's first detailed route, on window cells, antenna diodes, SRAM macro inputs and some `u_pgm` and `u_tx` pins. A repair after antenna repair at global routing stopped with `EST-0104` and is not in the flow. The ECO stage, tried on the same database (route18e), changed 55 cells and 175 nets for them and failed on 11 rerouted nets that went round the window. The macro read outputs at ff and the scan port buffers now pass.
- core_clk insertion and skew at ss. The window's gated branches were routed on met1 and met2; the flow now keeps clocks on met3 and met4, and the reworked balance (cts15) halves the tree's skew with placement parasitics. On grt17's global-routing estimate the clock report passes every item (core_clk insertion 3.094 ns and skew 0.446 ns at ss, 1.255 and 0.185 ns at ff, `runs/skew17.rst`), but no routed layout of the current flow has been extracted.
- Hold, met on route18's first detailed route (+0.011 ns at ff) but not yet on a finished layout (route12: -0.010 ns at ff).
- The ECO stage, whose rerouted nets go round the window's full tiles: 7 nets on route12 (`runs/eco12.rst`) and 11 of 175 on route18's first route (route18e, `runs/route18.rst`).
- Release 1.0 and a `make signoff` run from a clean checkout, which has not been made in one go. Its stages took, on route12: synthesis 6 min, floorplan 7 min, placement about 45 min, clock tree 16 min, global routing 1 h 53 min, detailed routing with five antenna rounds 3 h 44 min (route16: 2 h 29 min and then 1 h 24 min for the first antenna round alone; route18, with the diodes at global routing: 3 h 5 min for the first route and 2 h 5 min for its first antenna round), finishing 10 min, and the sign-off run about 80 min at `-j 8` (its DRC 75 min), about 8 h 20 min in all, over the 5 h aimed at. `.ci/run` passed on a clean clone of commit 4932eec with an empty HOME in 3,303 s, with the function checks running beside the flow while other runs shared the machine (4,090 s in sequence at 84a909b), against the 20 minutes aimed at. Global placement and placement repair take 70% of it, and the placement check needs the legal placement (`runs/ci17.rst`).

Weaknesses found by reading and not yet covered: a `TIMEOUT` written lower than an open burst's idle count delays that burst's time-out until the 16-bit count wraps (the packer compares for equality; `doc/interface.rst` forbids the write while a burst is open), and a beat that meets a full lane FIFO is dropped without a count (no assertion or test shows the FIFO cannot fill).

The rows of `signoff/pending` at this commit, verbatim:

| Key | Row |
| --- | --- |
| `dint:slack` | run route18, its first detailed route before the antenna round, with the sign-off's extraction: setup at ss in func -1.113 ns, 198 of 31,387 endpoints, TNS -112.8 ns, the worst in the window's select-and-mark loop (DR2), whose routed nets come out 15% heavier than the global-routing estimate that timing repair sized them for (the rest of the block within 0.3%); met at tt and ff and in shift; hold met in both modes at every corner, +0.011 ns at ff (runs/route18.rst). Route12, the last whole sign-off run: setup -3.082 ns, hold -0.010 ns at ff (runs/route12.rst) |
| `dint:electrical` | run route18, its first detailed route before the antenna round: 643 pins over the 1 ns slew limit at ss (34 at tt, 4 at ff), worst u_asm/u_win/_32887_/B1 and the antenna diode on its net at 2.514 ns, and u_asm/u_win/place27513/X over its capacitance limit at ss (325 fF against 199 fF), on window cells (212 pins of the report), antenna diodes (381), SRAM macro inputs (162, among them addr0 of every macro) and u_pgm and u_tx (41); nothing repairs slew after antenna repair at global routing (EST-0104); the macro outputs at ff and the port buffers pass (runs/route18.rst). Route12: 1,216 slew and 18 capacitance misses at ss, two macro outputs at ff, two bare scan ports (runs/route12.rst) |
| `clock_reports` | run route12 with the sign-off's extraction: core_clk insertion 3.631 ns at ss against 3.5 ns and skew 0.832 ns at ss against 0.6 ns, between the window's gated couple flops (3.631 ns) and u_store0's read-data flops (2.799 ns), the gated branches' clock wires routed on met1 and met2 in the window; at ff skew 0.289 ns is met, and lanes and transmit pass at both corners (runs/route12/clocks_ss_signoff_spef.txt, clocks_ff_signoff_spef.txt, runs/place13.rst) |
| `eco` | run route18e, the ECO stage on route18's first detailed route: 55 changed cells and 175 nets within the stage's bounds for slew and capacitance (the setup miss of -1.113 ns lies beyond its 0.5 ns limit), detailed route clean after 16 iterations, but 11 rerouted window nets went round (u_asm/u_win/net22383 from 530.7 to 3,296.8 um), so the stage fails and nothing from it is taken, as in eco12 on route12 (runs/route18.rst, runs/eco12.rst) |

The soft channel blockages in `flow/macros.tcl` hold nothing, since the placers of this OpenROAD ignore soft blockages (`runs/grt6.rst`); the channels stayed empty in every placement.

## Building and testing

The project needs the `signoff` command, Verilator, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, and the sky130A PDK with its SRAM macros in `$PDK_ROOT`. `build/` may be a link to a folder elsewhere.

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks (`scripts/ci.sh`): `signoff run --only lock,design,bench,mutants,coverage` and the model gate beside the flow, synthesis through detailed placement, `signoff run --early` on the globally placed database, and the placement check on the placed one, each step with its log in `build/ci` |
| `make place-global` | synthesis, floorplan and global placement alone, as CI's early check uses it |
| `make bench` | the twelve bench runs on the RTL through `signoff` |
| `make -j12 model` | the window sweep at depths 8 to 32 and the storage model |
| `make place` | ORFS synthesis, floorplan and placement into `build/flow` |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the later flow stages, each from the database of the one before; `eco` runs `signoff run --only parasitics` on the routed database and repairs slew, capacitance, setup (misses within 0.5 ns) and hold from those parasitics, within 250 changed cells and 1,000 rerouted nets and without detours (`flow/eco.tcl`, `runs/eco12.rst`) |
| `make scan-shift`, `make four-state`, `make clock-reports` | the own checks on the final layout; the clock reports take the sign-off's extraction (`make parasitics`) |
| `make handoff` | GDS, LEF, Liberty at ss, tt and ff, netlists with and without supply pins, SPEF at each corner from the sign-off's extraction, SDC for both modes and the clock reports at ss and ff into `build/handoff`, each LEF, Liberty and SDC read back (`scripts/check_views.sh`) |
| `make views RESULTS=... PARASITICS=...` | the same from another run's results and sign-off folder, without running the flow |
| `make signoff` | the whole flow to GDS, `signoff run`, the own checks on the final layout and the hand-off views |
| `make report` | placed timing, cells by unit and the layout picture |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation and legality, supplies, scan flops, routing layers |

`make ci` is the test command of the repository.

The split of the window loop's worst path into clock-to-output, cells, wires and clocks (`flow/loop_split.tcl`) is printed at each step of global routing, and `scripts/loop_report.tcl` prints it for a placed or routed database through the flow's `run` target (`runs/place13.rst`).

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the reference model, the window sweep and the storage model |
| `tests/` | window cases from the sweep, unit benches, the scan shift and four-state benches, and the bad-input case of each own check |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's copy |
| `flow/` | ORFS settings and the block's Tcl for floorplan, macros, pins, fences, taps, power grid, scan and clock |
| `scripts/` | the placement check, the scan shift, four-state and clock tree checks, and the CI script |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, unit boundaries, integration notes and review table |
| `runs/` | the run table and the record of each run that decided something |
