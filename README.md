# DINT

DINT is the DVB-RCS2 return-link burst deinterleaver and turbo codeword assembler of a satellite hub demodulator. It takes bursts of 6-bit soft symbols from two source-synchronous lanes, stores each burst striped over eight SRAM macros, and reads it back in turbo codeword order as duobinary couples on a forwarded-clock transmit port. It is one flat block in SystemVerilog on sky130 HD with a 75 MHz core clock, nine SRAM macros, APB4 control, full scan and clock gating.

![Routed block, run route18](runs/route18/routing.png)

The block is **not signed off**, and release 1.0 has not been made. The RTL changed at commit 11927fa, with the page manager's search registered again at 342f1aa: the packer takes a lane beat in every core cycle, so a lane FIFO never fills (an assertion checks it in every bench run), and a word never waits for a page (issue 24). No layout of this RTL has been routed. Its placement and global routing are runs route20, route20b and route20c (`runs/route20.rst`). The first two stopped in their first global route, route20b after the floorplan, sized for 45% utilization, had grown with the netlist past the 7.5 mm² limit; route20c, with the die fixed at route18's outline (commit ceba6f6), ended global routing with no overflow and the window's loop at -0.823 ns (TNS -71.00 ns), against grt17a's -0.280 ns for route18.

The best routed layout is run route18 (`runs/route18.rst`), of the RTL before that change (commit 1cb7914): place13's placement, grt17a's global routes (flow of commit 8a501a5), routed clean with five antenna rounds and finished to GDS with the flow of commit cb1aca2, then taken through a whole sign-off (`scripts/signoff.sh` of cb1aca2: `signoff run signoff/dint.toml` in both modes at ss, tt and ff, the own scripts and the hand-off views). The command ended `SIGNOFF FAIL`: 27 checks passed, among them DRC, LVS, routing, antenna, clocks, grid, ir, power, gate simulation, equivalence and crossings; slack and electrical are open; `rebuilt` failed because the script built the views after the command, and `record` because `runs/signoff.csv` still holds route12's figures and the run was made without `--record`. The scan shift through all eight chains and the four-state simulation pass on its final netlist; the clock reports pass at ff and at ss miss only the core_clk skew (0.649 ns against 0.6 ns). The layout figures below are route18's, and so of the earlier RTL, unless another run is named; the bench, coverage and mutant figures are of the head. Route12 (`runs/route12.rst`) was the last whole sign-off before route18.

Since route12, at the head of the repository:

- The flow buffers every scan port at stitching, holds each macro's read-data registers at its `dout1` pins through global placement, repairs antennas at global routing with a ratio margin of 10, routes clocks on met3 and met4 and estimates their wires there, balances the core_clk tree on the delay stages' measured gains, repairs timing at global routing a second time on the routed wires, routes the design again in full after antenna repair, and ends global routing with diodes on its final routes (runs place13, cts15, grt13e, skew17 and grt17a). On route18 these give hold met at every corner, the macro outputs and the port buffers within their limits, and core_clk insertion within its limit at ss (3.304 ns against route12's 3.631 ns).
- Route18's route stage took 7 h 48 min: the first detailed route 3 h 5 min at 12 threads, then five antenna rounds (265, 35, 8, 3 and 2 nets; 569 diodes) of 2 h 5 min, 1 h 3 min, 1 h 1 min, 24 min and 10 min, the last four at 10 threads. Each round routes the tiles of its moved cells again, and the new wires there bring new nets over the limit. A larger antenna margin at the end of global routing would have protected only 31 of the 265 nets while adding 5,139 diodes (`runs/gpl19.rst`).
- The window's select-and-mark loop loses 0.9 ns from global routing (-0.280 ns, grt17a) to the routed layout (-1.188 ns), nearly all in cells that drive the window's routed nets, which come out 15% heavier than the global-routing estimate, while the rest of the block matches it within 0.3% (`runs/route18.rst`). Setup repair at global routing sized on wires 15% heavier (trial grt19) ended global routing at -0.740 ns (TNS -23.26 ns) against grt17a's -0.280 ns, since the full routes between the stage's repairs move the loop's slack by tenths of a nanosecond up to 1.2 ns either way (grt17: -0.065 ns within its first repair, -1.261 ns after that repair's route; -0.803 ns before the antenna route, -0.290 ns after it); it was not taken (`runs/gpl19.rst`).
- Stronger timing weights in the global placer, and the loop's own cells without padding, left the loop's cells where they were (trials gpl19w and gpl19c, -1.288 and -1.556 ns placed against place13's -1.422 ns). Of the window's 3.27 m of routed wire, the cells that feed only the data, address and slot-state registers, the capture muxes among them, drive a third and the cells that feed the loop's registers half (`runs/gpl19.rst`).
- The ECO stage has bounds (250 changed cells, 1,000 rerouted nets) and a detour check. On route18's finished route it changed 56 cells and 174 nets for slew and left the setup miss, beyond its 0.5 ns limit, alone; its route was clean, but 7 rerouted window nets went round the window (`u_asm/u_win/net22103` from 784.9 to 3,400.5 um), so the stage failed and nothing was taken, as on route12 (7 detours, `runs/eco12.rst`) and on route18's first route (11).
- A shorter form of the loop (run dr3, `runs/dr3.rst`) gained 0.51 ns at placement for 5,932 more cells and was not taken; a clock root shared by the window's gated and ungated registers (run clk18) and a placement without the global placer's buffers (place15) were not taken either.
- `scripts/signoff.sh` built the hand-off views after the command, so the command's rebuilt check found no view on route18; it now builds them first, from the sign-off's extraction of the final layout. `views/` holds route18's LEF and Liberty models, written and read back by that script (every check passed), and `signoff run --only rebuilt` finds them equal to route18's built views.

## Targets and results

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Throughput, lowest over bursts | at least 600 couples per 1000 cycles | 800 on the workload; 625 in the window's worst legal entry at WIN_DEPTH 8 (bench `window`) | bench at the head |
| Peak throughput | 1000 | 1000 | bench at the head |
| Latency, FIFO to first couple | at most 14 core cycles | 13, the worst over the legal family (five reads of couple 0 on one macro); 12 on the workload | latency budget in `doc/spec.rst`; bench at the head |
| Window model, every legal entry | at least 0.6 couples per cycle | 0.618 at WIN_DEPTH 8, 0.683 at 16 (`runs/model.rst`) | model |
| Cells | about 38,000 (ceiling 76,000 placed) | 59,249 synthesized, 66,315 placed (route12); route18 holds 81,251 routed standard cells, 10,267 of them antenna diodes; 60,938 synthesized at 11927fa (route20); well above the estimate and reported as it is; the sign-off's size check passes on route18 | place11, route12, route18, route20 |
| Die area | at most 7,500,000 um2 | 7,489,200 um2, die 3,454.4 x 2,168.0 um, core 3,429.8 x 2,140.6 um; standard-cell area 1,065,100 um2 | route18 |
| Setup, func | WNS at least 0 | **-1.188 ns at ss** (199 endpoints, TNS -115.9 ns, the worst in the window's select-and-mark loop), +1.621 at tt and +1.716 at ff; route12: -3.082 ns | route18 |
| Setup, shift | WNS at least 0 | +17.227 at ss, +17.979 at tt, +18.175 at ff | route18 |
| Hold, func and shift | at least 0 | func +0.136 / +0.078 / +0.013 ns and shift +0.281 / +0.078 / +0.013 ns at ss / tt / ff; route12: -0.010 ns at ff | route18 |
| core_clk insertion (own report, sign-off extraction) | 3.5 ns at ss | 3.304 ns at ss, 1.211 ns at ff (route12: 3.631 ns at ss) | route18 |
| core_clk skew (same) | 0.6 ns | **0.649 ns at ss** (two `u_pgm` registers), 0.220 ns at ff (route12: 0.832 ns at ss) | route18 |
| Lane data-minus-clock spread | 1.5 ns | 0.081 and 0.054 ns at ss, 0.030 and 0.019 ns at ff | route18 |
| Lane clock insertion | 2.0 ns | 1.138 and 1.120 ns at ss, 0.435 and 0.428 ns at ff | route18 |
| Transmit clock-to-pin spread | 1.0 ns at both corners | 0.333 ns at ss, 0.136 ns at ff | route18 |
| Clock pin slew (sign-off clocks check) | 150 ps at tt | pass | route18 |
| Slew and capacitance (sign-off) | 1 ns, Liberty limits | **633 pins over the slew limit at ss** (18 at tt, 4 at ff), **1 over capacitance at ss**; macro outputs at ff and port buffers pass; route12: 1,216 slew and 18 capacitance misses | route18 |
| Global routing overflow | none | 0 | grt17a (route18's global routes) |
| Detailed routing, antenna | no violation | 0 after 28 iterations and five antenna rounds; antenna check passes | route18 |
| DRC, LVS | clean | DRC: pass (3 of 3, 4,042 s). LVS: pass (11 of 11) | route18 |
| Static IR drop | 3% per rail | 0.911 mV on VDD and 0.882 mV on VSS (0.05%), fed from the met5 pins; an estimate, since it rests on the macros' estimated power | route18 |
| Power on the workload | reported | 137.7 mW, func at tt; the macros' share (36.2 mW from their typical Liberty and 6 mW a macro set in the sign-off configuration) makes it an estimate | route18 |
| Gate simulation, equivalence, crossings, structure | pass | pass (24 of 24, 6 of 6, 11 of 11, 7 of 7) | route18 |
| rtl check | pass | pass | route18 |
| Scan shift, every chain | pass | pass on the final netlist, all eight chains | route18 |
| Four-state after reset | no unknown control output | pass on the final netlist | route18 |
| Hand-off views read back | pass | LEF (172 pins), two SDC and three Liberty models pass (646 arcs a corner, largest difference 0.6 ps); the committed views equal route18's built ones (`signoff run --only rebuilt`) | route18 |
| Coverage | 90% of lines and branches | 98.8% of lines (1,306 of 1,322), 99.0% of branches (509 of 514); the spare word register of the packers is not reached by the bench (below) | bench at the head |
| Mutants caught | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20; the five survivors are equivalent, with their reasons in `doc/testplan.rst` | bench at the head |

## What is closed and what is open

Closed: the specification, the interface with the outcome wherever requests meet (`doc/interface.rst`), the integration notes (`doc/integration.rst`), the test plan (`doc/testplan.rst`), the review table (`doc/design_review.rst`), the reference model with its sweep of all 165,529 legal waveform entries, the full RTL, the twelve-run self-checking testbench with the reset items of the requirements, constraints for the functional and scan shift modes, the flow from RTL to GDS with the floorplan, macro placement, pins, fences, power grid, scan flops, eight stitched chains, the designed core_clk tree, the balanced transmit clock and antenna repair, and the hand-off views with their read-back checks. Route18 routes clean and passes DRC, LVS, routing, antenna, crossings, equivalence, rtl, gate simulation, structure, grid, ir, power, clocks and the bench goals, with hold met at every corner; the scan shift and four-state simulations pass on its final netlist.

Open first: the layout of the RTL at the head. Route20c (`runs/route20.rst`) placed it and routed it globally with the die fixed at route18's outline (0 overflow; loop at -0.823 ns, TNS -71.00 ns, hold +0.02 ns and 3 antenna nets at the end of the stage, against route18's -0.280 ns, -3.37 ns and 0); detailed routing, finishing and a whole sign-off of this RTL have not been run, so the sign-off rows below and every layout figure in this README are route18's, of the RTL before issue 24.

Open, each with its figure in `signoff/pending` (all of route18):

- Setup of the window's select-and-mark loop at ss (DR2): -1.188 ns on route18's finished layout (route12: -3.082 ns). Global routing of the same database was at -0.280 ns (grt17a), short of the +0.3 ns at which detailed routing should start, and routing then cost the loop 0.9 ns, nearly all in cells that drive the window's routed nets, which come out 15% heavier than the global-routing estimate (`runs/route18.rst`). The loop's logic is 8.6 ns, and placement adds about 4 ns of loaded cells and buffers (`runs/place13.rst`). Tried and not taken: a shorter form of the loop (dr3), a clock root shared by the window's registers (clk18), stronger placer weights and an unpadded loop (gpl19w, gpl19c), and setup repair at global routing on heavier wires (grt19) (`runs/gpl19.rst`). The loop's cells span the window, and half of the window's routed wire is driven by the loop's own cells and the cells it shares with the other registers, a third by the capture side, so what remains is to shorten the loop in logic or to shrink the window's wiring by architecture.
- Slew and capacitance: 633 slew misses and one capacitance miss at ss on route18, on window cells, antenna diodes, SRAM macro inputs and some `u_pgm` and `u_tx` pins. A repair after antenna repair at global routing stopped with `EST-0104` and is not in the flow, and the ECO stage, which repairs them from the routed parasitics, fails on detours.
- core_clk skew at ss: 0.649 ns against 0.6 ns on route18, between two `u_pgm` registers (3.304 and 2.655 ns); insertion (3.304 ns) now meets its limit, and ff passes.
- The ECO stage, whose rerouted nets go round the window's full tiles: 7 of 174 nets on route18's finished route, 11 of 175 on its first route and 7 on route12 (`runs/route18.rst`, `runs/eco12.rst`).
- `record` in route18's run: `runs/signoff.csv` holds route12's figures, since route18's run was made without `--record`. Its `rebuilt` error came from the script's order, now mended: with route18's views committed, the check passes on route18's folder.
- Release 1.0 and a `make signoff` run from a clean checkout, which has not been made in one go. Route18's stages took: placement about 45 min and clock tree 13 min (place13), global routing 2 h 11 min at 2 threads (grt17), detailed routing 7 h 48 min with its five antenna rounds (12 and 10 threads), finishing 10 min, and the sign-off script 1 h 36 min at `-j 10` (its DRC 67 min, the views and their checks 16 min), over 12 h in all against the 5 h aimed at; the antenna rounds after detailed routing are the largest part and come from the window's full tiles (`runs/route18.rst`, `runs/gpl19.rst`). Route20c took 1 h 57 min from synthesis to the end of global routing at 8 threads. `.ci/run` passed on a clean clone of commit 46b161f with an empty HOME in 1,764 s (7 of 7 steps), beside no other run but the end of route20c's report, against the 20 minutes aimed at; global placement took 1,074 s of it. Global placement and placement repair take 70% of it, and the placement check needs the legal placement (`runs/ci17.rst`).

Weaknesses found by reading and not yet covered:

- A `TIMEOUT` written lower than an open burst's idle count delays that burst's time-out until the 16-bit count wraps (the packer compares for equality; `doc/interface.rst` forbids the write while a burst is open).
- The packer's second word register holds a word only while lane 1's word waits for lane 0's write to the same macro. `tests/formal/run.sh` (in CI) proves by k-induction, with every input of the packers and the page manager free, that this wait never exceeds two cycles and that no word meets a full word queue (`doc/testplan.rst`). The proof does not check that the arbiter refuses lane 1 only on a shared macro. No top-level bench run fills that register, so its lines stay uncovered; the ingest unit bench reaches it with both lanes locked to the core clock (`tests/unit/run.sh`), and the proof's covers reach it at step 203.
- The clause of EN 301 545-2 that the puncture table and the parity order follow is not named in `doc/interface.rst`, because the standard's text was not at hand to check it.

The rows of `signoff/pending` at this commit, verbatim:

| Key | Row |
| --- | --- |
| `dint:slack` | run route18, the finished layout, whole sign-off: setup at ss in func -1.188 ns, 199 of 31,387 endpoints, TNS -115.9 ns, the worst in the window's select-and-mark loop (DR2, u_asm/u_win/g_couple[6].pend_q[1] to g_couple[2].wait2_q[0]); met at tt (+1.621 ns) and ff (+1.716 ns) and in shift; hold met in both modes at every corner, +0.013 ns at ff. The loop was -0.280 ns at global routing (grt17a) and loses the rest in cells driving the window's routed nets, 15% heavier than the global-routing estimate (runs/route18.rst). Not taken since: stronger placer weights and an unpadded loop (gpl19w, gpl19c: the loop's cells did not move) and setup repair at global routing on 1.15 times the wires (grt19: -0.740 ns at global routing against -0.280 ns) (runs/gpl19.rst) |
| `dint:electrical` | run route18, the finished layout, whole sign-off: 633 pins over the 1 ns slew limit at ss in each mode (18 at tt, 4 at ff), worst u_asm/u_win/_32887_/B1 and the antenna diode on its net at 2.513 ns, and u_asm/u_win/place27513/X over its capacitance limit at ss (325.1 fF against 198.7 fF), on window cells, antenna diodes, SRAM macro inputs and u_pgm and u_tx; nothing repairs slew after antenna repair at global routing (EST-0104), and the ECO stage that repairs them from the routed parasitics fails on detours (row eco); the macro outputs at ff and the port buffers pass (runs/route18.rst) |
| `clock_reports` | run route18, the finished layout, with the sign-off's extraction: core_clk skew 0.649 ns at ss against 0.6 ns, between u_pgm/st_wr_data[42] (3.304 ns) and u_pgm/queue[74] (2.655 ns); core_clk insertion 3.304 ns at ss (limit 3.5 ns) and 1.211 ns at ff, skew 0.220 ns at ff, and the lanes and the transmit spread pass at both corners (runs/route18.rst) |
| `eco` | run route18, the ECO stage on the finished route with the sign-off's extraction: 56 changed cells and 174 nets within the stage's bounds, for slew (the setup miss of -1.188 ns lies beyond its 0.5 ns limit), detailed route clean, but 7 rerouted window nets went round (u_asm/u_win/net22103 from 784.9 to 3,400.5 um, net22616 from 166.3 to 2,218.3 um), so the stage fails and nothing is taken, as on route18's first route (11 detours) and on route12 (7) (runs/route18.rst, runs/eco12.rst) |
| `dint:record` | run route18: runs/signoff.csv holds route12's figures, written by route12's run with --record, and route18's setup slack (-1.188 against -3.082 ns) and excepted endpoints (11,276 against 11,354) lie beyond their tolerances; route18's run was made without --record (runs/route18.rst) |

The soft channel blockages in `flow/macros.tcl` hold nothing, since the placers of this OpenROAD ignore soft blockages (`runs/grt6.rst`); the channels stayed empty in every placement.

## Building and testing

The project needs the `signoff` command, Verilator, Yosys with read_slang, SymbiYosys with yices, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, and the sky130A PDK with its SRAM macros in `$PDK_ROOT`. `build/` may be a link to a folder elsewhere.

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks (`scripts/ci.sh`): `signoff run --only lock,design,bench,mutants,coverage`, the model gate and the ingest proof (`tests/formal/run.sh`) beside the flow, synthesis through detailed placement, `signoff run --early` on the globally placed database, and the placement check on the placed one, each step with its log in `build/ci` |
| `make place-global` | synthesis, floorplan and global placement alone, as CI's early check uses it |
| `make bench` | the twelve bench runs on the RTL through `signoff` |
| `tests/formal/run.sh` | the proof that lane 1's word waits at most two cycles and that no packer's word queue overflows, with its bad-input case, in SymbiYosys |
| `tests/unit/run.sh` | the unit benches of the packer, page manager, lane, waveform table and ingest path with Verilator, outside CI |
| `make -j12 model` | the window sweep at depths 8 to 32 and the storage model |
| `make place` | ORFS synthesis, floorplan and placement into `build/flow` |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the later flow stages, each from the database of the one before; `eco` runs `signoff run --only parasitics` on the routed database and repairs slew, capacitance, setup (misses within 0.5 ns) and hold from those parasitics, within 250 changed cells and 1,000 rerouted nets and without detours (`flow/eco.tcl`, `runs/eco12.rst`) |
| `make scan-shift`, `make four-state`, `make clock-reports` | the own checks on the final layout; the clock reports take the sign-off's extraction (`make parasitics`) |
| `make handoff` | GDS, LEF, Liberty at ss, tt and ff, netlists with and without supply pins, SPEF at each corner from the sign-off's extraction, SDC for both modes and the clock reports at ss and ff into `build/handoff`, each LEF, Liberty and SDC read back (`scripts/check_views.sh`) |
| `make views RESULTS=... PARASITICS=...` | the same from another run's results and sign-off folder, without running the flow |
| `make signoff` | the whole flow to GDS, the sign-off's extraction of the final layout with the hand-off views from it, `signoff run` (which compares those views with `views/`), and the own checks on the final layout (`scripts/signoff.sh`) |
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
