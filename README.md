# DINT

DINT is the DVB-RCS2 return-link burst deinterleaver and turbo codeword assembler of a satellite hub demodulator. It takes bursts of 6-bit soft symbols from two source-synchronous lanes, stores each burst striped over eight SRAM macros, and reads it back in turbo codeword order as duobinary couples on a forwarded-clock transmit port. It is one flat block in SystemVerilog on sky130 HD with a 75 MHz core clock, nine SRAM macros, APB4 control, full scan and clock gating.

![Placed block, run place4](runs/place4/layout.png)

The block is **not signed off**. It has been taken through detailed placement on its designed floorplan, with its scan chains stitched, and through the clock tree stage. Clock skew, routing, GDS and the whole sign-off run are open.

## Targets and results

Figures come from the runs named in the last column (`runs/index.rst`), at commit 612677c of the RTL unless the run says otherwise. The RTL has not changed since.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Throughput, lowest over bursts | at least 600 couples per 1000 cycles | 800 (workload), 625 (window, worst legal entry at WIN_DEPTH 8) | bench `workload`, `window` |
| Peak throughput | 1000 | 1000 | bench `workload` |
| Latency, FIFO to first couple | at most 14 core cycles | 12 | bench `workload` |
| Window model, every legal entry | at least 0.6 couples per cycle | 0.683 at WIN_DEPTH 16, 0.618 at 8 | `runs/model.rst` |
| Placed cells | about 38,000 (ceiling 76,000) | 63,729 | `runs/place4.rst` |
| Utilization, outline | 45% at 1.6:1 | 46.1%, core 3,428.4 x 2,140.6 um (1.60:1) | `runs/place4.rst` |
| Setup at ss with OCV | WNS at least 0 | 0.00 ns after the clock tree stage (placement parasitics); -0.60 ns at placement with ideal clocks | `runs/cts1.rst`, `runs/place4.rst` |
| Hold at ss and ff | at least 0 | +0.21 ns at ss after the clock tree stage (placement parasitics); ff not run | `runs/cts1.rst` |
| core_clk insertion and skew | 3.5 ns and 0.6 ns at ss | 3.34 ns and 0.70 ns (skew missed), designed tree in the flow, placement parasitics | `runs/cts1.rst` |
| Lane data-minus-clock spread, insertion | 1.5 ns, 2.0 ns | 0.055 and 0.080 ns, 1.13 and 1.10 ns at ss, placement parasitics; ff not run | `runs/cts1.rst` |
| Transmit clock-to-pin spread | 1.0 ns at both corners | 1.21 ns at ss (missed), placement parasitics; ff not run | `runs/cts1.rst` |
| Static IR drop | 3% per rail | not run | open |
| DRC, LVS | clean | not run | open |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table (`doc/design_review.rst`), the reference model with its sweep of all 165,529 legal waveform entries, the full RTL, the twelve-run self-checking testbench (all runs pass; mutants 26 of 30 overall and 18 of 20 in control; coverage 99.8% of lines and 99.4% of branches), constraints for the functional and scan shift modes, and the flow through detailed placement with the floorplan, macro placement, pins, fences, channel blockages, power grid, scan flops and eight stitched chains. The scan shift simulation (`scripts/scan_shift.sh`) passes every chain on the stitched place3 netlist, and the four-state simulation (`scripts/four_state.sh`) passes on the synthesized netlist.

Open: core_clk skew (0.70 ns) and transmit spread (1.21 ns) after the tree (run cts1; the stock builder missed both core_clk limits in run cts0, and the designed tree in `flow/clock_tree.tcl` meets insertion), the figures at ff and with extracted parasitics, routing (the trial in cts0 overflowed in the window, which is now padded), GDS, every check of the whole sign-off run (gate simulation, equivalence, crossings, timing in both modes at every corner, power, IR drop, DRC, LVS), the own scripts on the final layout (listed in `signoff/pending`), RTL freeze and the hand-off views. The placed cell count is well above the planned 38,000, because the waveform table holds per-entry start constants for the latency limit and the other units came out larger than their estimates; the count is reported as it is.

## Building and testing

The project needs the `signoff` command, Verilator, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, and the sky130A PDK with its SRAM macros in `$PDK_ROOT`. `build/` may be a link to a folder elsewhere.

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks: `signoff run --only lock,design,bench,mutants`, the model gate, synthesis through placement, `signoff run --early` on the placed database, and the placement check |
| `make bench` | the twelve bench runs on the RTL through `signoff` |
| `make -j12 model` | the window sweep at depths 8 to 32 and the storage model |
| `make place` | ORFS synthesis, floorplan and placement into `build/flow` |
| `make cts`, `make grt`, `make route`, `make finish` | the later flow stages, each from the database of the one before |
| `make scan-shift`, `make four-state`, `make clock-reports` | the own checks on the final layout |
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
