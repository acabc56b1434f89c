# DINT

DINT is the DVB-RCS2 return-link burst deinterleaver and turbo codeword assembler of a satellite hub demodulator. It takes bursts of 6-bit soft symbols from two source-synchronous lanes, stores each burst striped over eight SRAM macros, and reads it back in turbo codeword order as duobinary couples on a forwarded-clock transmit port. It is one flat block in SystemVerilog on sky130 HD with a 75 MHz core clock, nine SRAM macros, APB4 control, full scan and clock gating.

![Routed block, run route12](runs/route12/routing.png)

The block is **not signed off**. Two layouts have been routed clean to GDS and taken through a whole sign-off run (`signoff run signoff/dint.toml`, both modes, ss, tt and ff):

- Run route12 (`runs/route12.rst`) is the newest: synthesis with every register's encoding kept (`runs/syn11.rst`), the slew-limited core_clk tree (`runs/cts12.rst`) and global routing with full routes after each repair (`runs/grt10.rst`). RTL of commit 1cb7914, flow of commit 5954594, sign-off with the configuration and constraints of the repository's head. The figures below come from it unless another run is named.
- Run route10 (`runs/route10.rst`) is the first: the same RTL through the flow of commit 09b12b2. Its whole run ended `SIGNOFF FAIL` with six checks failing (slack, electrical, clocks, grid, ir, rtl).

Route12's whole run ended `SIGNOFF FAIL`: 22 checks passed and slack and electrical are open with their rows. The clocks, grid, ir and rtl checks found nothing wrong in the layout and failed only because their route10 rows in `signoff/pending` had nothing left to cover; those rows are now removed. The routing check ended with an error because the kernel stopped its process for memory while a second sign-off run shared the machine; run again alone on the same layout, the routing check passed (`runs/route12.rst`). Its figures are in `runs/signoff.csv`. No ECO stage ran on route12. The ECO stage ran once to the finishing stages, on route10 (round f, `runs/eco10.rst`): it met hold everywhere, but its rerouted nets went round the window and setup fell to -35.9 ns, so it is open.

The RTL was frozen at commit 612677c (`runs/freeze.rst`); one change followed, a shorter couple select in the window (commit 1cb7914, `runs/dr2.rst`). The flow at the head of the repository differs from route12's only in the ECO stage (`flow/eco.tcl`, commits after 4fdf419), which has not run on route12.

## Targets and results

| Target | Limit | Run route12 | Run route10 |
| --- | --- | --- | --- |
| Throughput, lowest over bursts | at least 600 couples per 1000 cycles | 800 (workload); 625 in the window's worst legal entry at WIN_DEPTH 8 (bench `window`) | 800 |
| Peak throughput | 1000 | 1000 | 1000 |
| Latency, FIFO to first couple | at most 14 core cycles | 12 | 12 |
| Window model, every legal entry | at least 0.6 couples per cycle | 0.618 at WIN_DEPTH 8, 0.683 at 16 (`runs/model.rst`) | same model |
| Cells | about 38,000 (ceiling 76,000 placed) | 59,249 synthesized, 66,315 placed (`runs/place11.rst`) | 59,186 synthesized, 66,566 placed |
| Utilization, outline | 45% at 1.6:1 | 46.6% placed, 49% after routing as the flow reports it; core 3,428.4 x 2,140.6 um, die 3,452.9 x 2,167.1 um (`runs/freeze.rst`) | 46.6% placed, same outline |
| Setup, func | WNS at least 0 | **-3.082 ns at ss** (208 endpoints, TNS -408.8 ns), +2.802 at tt, +3.474 at ff | **-3.385 ns at ss** (210 endpoints, TNS -475.8 ns) |
| Setup, shift | WNS at least 0 | +12.738 at ss, +15.335 at tt, +16.435 at ff | met at every corner |
| Hold, func and shift | at least 0 | **-0.010 ns at ff** (2 endpoints, total -0.011 ns), +0.116 at ss, +0.016 at tt | **-0.324 ns at ss, -0.213 at tt, -0.144 at ff** |
| core_clk insertion, skew (own report, extracted) | 3.5 ns at ss; 0.6 ns | 3.371 ns at ss; skew **0.767 ns at ss**, 0.349 ns at ff | **4.423 ns**; **1.906 ns at ss**, **0.806 ns at ff** |
| Lane data-minus-clock spread | 1.5 ns | 0.032 and 0.062 ns at ss, 0.012 and 0.026 ns at ff | 0.045 and 0.043 ns at ss |
| Lane clock insertion | 2.0 ns | 1.088 and 1.061 ns at ss, 0.443 and 0.421 ns at ff | 1.076 and 1.046 ns at ss |
| Transmit clock-to-pin spread | 1.0 ns at both corners | 0.505 ns at ss, 0.374 ns at ff | 0.368 ns at ss, 0.137 ns at ff |
| Clock pin slew (sign-off clocks check) | 150 ps at tt | pass | **353.65 ps**, 13,217 of 14,245 pins over |
| Slew and capacitance (sign-off) | 1 ns, Liberty limits | **1,216 pins over the slew limit at ss** (193 at tt, 37 at ff), 18 over capacitance | **3,036 pins over at ss**, 23 over capacitance |
| Global routing overflow | none | 0 (`runs/place12.rst`) | 0 |
| Detailed routing, antenna | no violation | 0 after 22 iterations and five antenna rounds; antenna check passes | 0; antenna check passes |
| DRC, LVS | clean | DRC: 236 KLayout rules, no marker; the GDS holds every shape of the database. LVS: pass (11 of 11) | DRC: 236 KLayout rules, no marker. LVS: no open or short |
| Static IR drop | 3% per rail | 0.91 mV on VDD and 0.88 mV on VSS (0.05%), fed from the met5 pins | **not run** (a cell off the supplies) |
| Power on the workload | reported | 135.8 mW, func at tt, SRAMs from their Liberty only | 130.4 mW, func at tt |
| Gate simulation, equivalence, crossings, structure | pass | pass (24 of 24, 6 of 6, 11 of 11, 7 of 7) | pass |
| rtl check | pass | pass (21 of 43,402 compare points by 20,000 random cycles) | **fail**, recoded state machine |
| Scan shift, every chain | pass | pass on the final netlist, all eight chains | pass |
| Four-state after reset | no unknown control output | pass on the final netlist | pass |
| Coverage | 90% of lines and branches | 99.8% of lines (1,288 of 1,290), 99.4% of branches (509 of 512) | 99.8% of lines, 99.4% of branches |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table (`doc/design_review.rst`), the reference model with its sweep of all 165,529 legal waveform entries, the full RTL, the twelve-run self-checking testbench, constraints for the functional and scan shift modes, and the flow from RTL to GDS with the floorplan, macro placement, pins, fences, power grid, scan flops, eight stitched chains, the designed core_clk tree, the balanced transmit clock and antenna repair. Route12 routes clean and passes DRC, LVS, routing, antenna, crossings, equivalence, rtl, gate simulation, structure, grid, ir, clocks and the bench goals; the scan shift and four-state simulations pass on its final netlist.

Open, each with its figure in `signoff/pending`:

- Setup of the window's select-and-mark loop at ss (DR2), -3.082 ns on route12, and the slew and capacitance misses on the same nets. Nothing repairs slew or capacitance after the antenna repair at global routing rerouted the window's nets; setup was -0.61 ns before that repair and -1.80 ns after it (`runs/place12.rst`). Antenna trials there show the loss grows with the number of diodes: a ratio margin of 10 in place of 30 loses 0.30 ns where 30 loses 0.81 ns. It has not yet been run in the flow.
- core_clk skew at ss, 0.767 ns against 0.6 ns, between the window's couple flops and u_store0's read-data flops.
- Two hold endpoints at ff, -0.010 ns, and the two scan ports without a buffer (`scan_in[5]`, `scan_out[2]`), which the ECO stage is meant to mend.
- The ECO stage (`flow/eco.tcl`). Round f on route10 met hold, but routed its 4,390 changed nets with an incremental global route that ended congested, and they went round the window (`runs/eco10.rst`).

The rows of `signoff/pending` at this commit, verbatim:

| Key | Row |
| --- | --- |
| `dint:slack` | run route12: setup at ss in func -3.082 ns, 208 of 31,400 endpoints, TNS -408.8 ns, all in the window's select-and-mark loop (DR2), met at tt and ff and in shift; hold -0.010 ns at ff in func and shift, 2 endpoints (scan data from u_wft/g_entry[1] into g_entry[5]), met at ss and tt (runs/route12.rst) |
| `dint:electrical` | run route12: 1,216 pins over the 1 ns slew limit at ss (193 at tt, 37 at ff), worst u_asm/u_win/g_couple[0].onehot_q[2]$_DFF_P_/D at 3.87 ns, and 18 outputs over their capacitance limit at ss, worst u_asm/u_win/place30477/X at 731 fF, all window nets that nothing repaired after antenna repair at global routing; at ff the macro outputs u_store7 dout1[3] and u_store5 dout1[0] drive 33.0 and 29.7 fF against 27.6 fF; and scan_in[5] and scan_out[2] meet logic with no buffer between, which the ECO stage adds and which has not run on route12 (runs/route12.rst) |
| `clock_reports` | run route12 with extracted parasitics: core_clk skew 0.767 ns at ss against 0.6 ns, between the window's couple flops (3.371 ns) and u_store0's read-data flops (2.603 ns); insertion 3.371 ns at ss and skew 0.349 ns at ff are met, and lanes and transmit pass (runs/route12/clocks_ss.txt, clocks_ff.txt) |
| `eco` | the ECO stage's round f on route10 repaired hold at every corner, but the 4,390 nets it routed again went round the window's full tiles (104 nets over 0.6 pF), and sign-off then measured setup -35.874 ns at ss; its antenna repair was stopped for time, leaving 94 nets over the ratio, and its port buffer left scan_in[5]'s net undriven, fixed in the stage since and not yet run (runs/eco10.rst) |

The placed cell count is well above the planned 38,000, because the waveform table holds per-entry start constants for the latency limit and the other units came out larger than their estimates. The count is reported as it is.

The soft channel blockages in `flow/macros.tcl` hold nothing, since the placers of this OpenROAD ignore soft blockages (`runs/grt6.rst`); the channels stayed empty in every placement.

## Building and testing

The project needs the `signoff` command, Verilator, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, and the sky130A PDK with its SRAM macros in `$PDK_ROOT`. `build/` may be a link to a folder elsewhere.

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks: `signoff run --only lock,design,bench,mutants,coverage`, the model gate, synthesis through placement, `signoff run --early` on the placed database, and the placement check |
| `make bench` | the twelve bench runs on the RTL through `signoff` |
| `make -j12 model` | the window sweep at depths 8 to 32 and the storage model |
| `make place` | ORFS synthesis, floorplan and placement into `build/flow` |
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the later flow stages, each from the database of the one before; `eco` runs `signoff run --only parasitics` on the routed database and repairs slew, capacitance, setup (misses within 5 ns) and hold from those parasitics (`flow/eco.tcl`; run to the finishing stages once, on route10, `runs/eco10.rst`) |
| `make scan-shift`, `make four-state`, `make clock-reports` | the own checks on the final layout |
| `make handoff` | GDS, LEF, Liberty at ss, tt and ff, netlists with and without supply pins, SPEF at each corner from the sign-off's extraction, SDC for both modes and the clock reports at ss and ff into `build/handoff`, each LEF, Liberty and SDC read back (`scripts/check_views.sh`) |
| `make views RESULTS=... PARASITICS=...` | the same from another run's results and sign-off folder, without running the flow |
| `make signoff` | the whole flow to GDS, `signoff run`, the own checks on the final layout and the hand-off views |
| `make report` | placed timing, cells by unit and the layout picture |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation and legality, supplies, scan flops, routing layers |

`make ci` is the test command of the repository.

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
