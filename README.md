# DINT

DINT is the DVB-RCS2 return-link burst deinterleaver and turbo codeword assembler of a satellite hub demodulator. It takes bursts of 6-bit soft symbols from two source-synchronous lanes, stores each burst striped over eight SRAM macros, and reads it back in turbo codeword order as duobinary couples on a forwarded-clock transmit port. It is one flat block in SystemVerilog on sky130 HD with a 75 MHz core clock, nine SRAM macros, APB4 control, full scan and clock gating.

![Placed block, run place5](runs/place5/layout.png)

The block is **not signed off**. It has been placed on its designed floorplan with eight stitched scan chains, and its clock trees meet every clock limit at ss and ff after the clock tree stage. Global routing still overflows in the window and along the south macros' pin edges (1,580 at a placement density of 0.45, 127 after 25 of 30 iterations at 0.40, now the setting), so detailed routing, GDS and the whole sign-off run have not been reached. The RTL is frozen at commit 612677c (`runs/freeze.rst`).

## Targets and results

Figures come from the runs named in the last column (`runs/index.rst`), on the frozen RTL of commit 612677c. Flow figures are from the flow at commit ffd3637 unless the run says otherwise. Clock figures use placement parasitics, because no routed layout exists yet.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Throughput, lowest over bursts | at least 600 couples per 1000 cycles | 800 (workload), 625 (window, worst legal entry at WIN_DEPTH 8) | bench `workload`, `window` |
| Peak throughput | 1000 | 1000 | bench `workload` |
| Latency, FIFO to first couple | at most 14 core cycles | 12 | bench `workload` |
| Window model, every legal entry | at least 0.6 couples per cycle | 0.683 at WIN_DEPTH 16, 0.618 at 8 | `runs/model.rst` |
| Placed cells | about 38,000 (ceiling 76,000) | 64,509 | `runs/place5.rst` |
| Utilization, outline | 45% at 1.6:1 | 46.2%, core 3,428.4 x 2,140.6 um, die 3,452.9 x 2,167.1 um | `runs/place5.rst`, `runs/freeze.rst` |
| Setup at ss with OCV | WNS at least 0 | +0.003 ns after the clock tree stage (flow, both corners loaded); -0.10 ns at placement with ideal clocks | `runs/grt5.rst`, `runs/place5.rst` |
| Hold at ss and ff | at least 0 | +0.05 ns after the clock tree stage (flow repair margin) | `runs/grt5.rst` |
| core_clk insertion and skew | 3.5 ns and 0.6 ns at ss | 3.11 ns and 0.34 ns at ss, 1.26 ns and 0.18 ns at ff | `runs/grt5.rst` |
| Lane data-minus-clock spread | 1.5 ns | 0.050 and 0.048 ns at ss, 0.021 and 0.022 ns at ff | `runs/grt5.rst` |
| Lane clock insertion | 2.0 ns | 1.33 and 1.52 ns at ss, 0.53 and 0.61 ns at ff | `runs/grt5.rst` |
| Transmit clock-to-pin spread | 1.0 ns at both corners | 0.50 ns at ss, 0.19 ns at ff | `runs/grt5.rst` |
| Global routing overflow | none | 1,580 at density 0.45; 127 after 25 of 30 iterations at 0.40 (not finished) | `runs/grt5.rst`, `runs/place7.rst` |
| Static IR drop | 3% per rail | not run | open |
| Power on the workload | reported | not run | open |
| DRC, LVS | clean | not run | open |
| Coverage | 90% of lines and branches | 99.8% and 99.4% | `runs/freeze.rst` |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | `runs/freeze.rst` |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table (`doc/design_review.rst`), the reference model with its sweep of all 165,529 legal waveform entries, the full RTL (frozen), the twelve-run self-checking testbench, constraints for the functional and scan shift modes, the flow through the clock tree stage with the floorplan, macro placement, pins, fences, channel blockages, power grid, scan flops, eight stitched chains, the designed core_clk tree and the balanced transmit clock, and the scripts for the hand-off views (`make handoff`) and for the whole sign-off (`make signoff`). The scan shift simulation (`scripts/scan_shift.sh`) and the four-state simulation (`scripts/four_state.sh`) pass on the netlist after the clock tree stage of run cts5.

Open: global routing (1,580 overflows in run grt5, 127 after 25 iterations in run place6, see `runs/place7.rst` and the congestion pictures), and with it detailed routing, GDS, the whole sign-off run in both modes (gate simulation, equivalence, crossings, timing at every corner with extracted parasitics, power, IR drop, DRC, LVS), the own scripts and the hand-off views on the final layout (listed in `signoff/pending`), and the ECO stage. The placed cell count is well above the planned 38,000, because the waveform table holds per-entry start constants for the latency limit and the other units came out larger than their estimates. The count is reported as it is.

## Building and testing

The project needs the `signoff` command, Verilator, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, and the sky130A PDK with its SRAM macros in `$PDK_ROOT`. `build/` may be a link to a folder elsewhere.

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks: `signoff run --only lock,design,bench,mutants,coverage`, the model gate, synthesis through placement, `signoff run --early` on the placed database, and the placement check |
| `make bench` | the twelve bench runs on the RTL through `signoff` |
| `make -j12 model` | the window sweep at depths 8 to 32 and the storage model |
| `make place` | ORFS synthesis, floorplan and placement into `build/flow` |
| `make cts`, `make grt`, `make route`, `make finish` | the later flow stages, each from the database of the one before |
| `make scan-shift`, `make four-state`, `make clock-reports` | the own checks on the final layout |
| `make handoff` | GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF, SDC for both modes and the clock reports into `build/handoff` |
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
