# DINT

DINT is the DVB-RCS2 return-link burst deinterleaver and turbo codeword assembler of a satellite hub demodulator. It takes bursts of 6-bit soft symbols from two source-synchronous lanes, stores each burst striped over eight SRAM macros, and reads it back in turbo codeword order as duobinary couples on a forwarded-clock transmit port. It is one flat block in SystemVerilog on sky130 HD with a 75 MHz core clock, nine SRAM macros, APB4 control, full scan and clock gating.

![Placed block, run place3](runs/place3/layout.png)

The block is **not signed off**. It has been taken through detailed placement on its designed floorplan. The clock trees, routing, GDS and the whole sign-off run are open.

## Targets and results

Figures come from the runs named in the last column (`runs/index.rst`), at commit 612677c of the RTL unless the run says otherwise.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Throughput, lowest over bursts | at least 600 couples per 1000 cycles | 800 (workload), 625 (window, worst legal entry at WIN_DEPTH 8) | bench `workload`, `window` |
| Peak throughput | 1000 | 1000 | bench `workload` |
| Latency, FIFO to first couple | at most 14 core cycles | 12 | bench `workload` |
| Window model, every legal entry | at least 0.6 couples per cycle | 0.683 at WIN_DEPTH 16, 0.618 at 8 | `runs/model.rst` |
| Placed cells | about 38,000 (ceiling 76,000) | 63,405 | `runs/place3.rst` |
| Utilization, outline | 45% at 1.6:1 | 46.0%, core 3,428.4 x 2,140.6 um (1.60:1) | `runs/place3.rst` |
| Setup at ss with OCV | WNS at least 0 | +0.18 ns, TNS 0 (placement, ideal clocks) | `runs/place3.rst` |
| Hold at ss and ff | at least 0 | +0.39 ns at ss (placement, ideal clocks); ff not run | `runs/place3.rst` |
| core_clk insertion and skew | 3.5 ns and 0.6 ns at ss | not built yet | open |
| Lane data-minus-clock spread, insertion | 1.5 ns, 2.0 ns | not built yet | open |
| Transmit clock-to-pin spread | 1.0 ns at both corners | not built yet | open |
| Static IR drop | 3% per rail | not run | open |
| DRC, LVS | clean | not run | open |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table (`doc/design_review.rst`), the reference model with its sweep of all 165,529 legal waveform entries, the full RTL, the twelve-run self-checking testbench (all runs pass), constraints for the functional and scan shift modes, and the flow through detailed placement with the floorplan, macro placement, pins, fences, channel blockages, power grid and scan flops.

Open, each listed in `signoff/pending`: mutants (the bench's check of the RTL as Yosys reads it), scan chain stitching, clock trees, routing, GDS, and every check of the whole sign-off run (gate simulation, equivalence, crossings, timing in both modes at every corner, power, IR drop, DRC, LVS), and the hand-off views. The placed cell count is well above the planned 38,000, because the waveform table holds per-entry start constants for the latency limit and the other units came out larger than their estimates; the count is reported as it is.

## Building and testing

The project needs the `signoff` command, Verilator, Yosys with read_slang, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, and the sky130A PDK with its SRAM macros in `$PDK_ROOT`. `build/` may be a link to a folder elsewhere.

| Command | What it does |
| --- | --- |
| `make ci` | the landing checks: `signoff run --only lock,design,bench,mutants`, the model gate, synthesis through placement, `signoff run --early` on the placed database, and the placement check |
| `make bench` | the twelve bench runs on the RTL through `signoff` |
| `make -j12 model` | the window sweep at depths 8 to 32 and the storage model |
| `make place` | ORFS synthesis, floorplan and placement into `build/flow` |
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
| `tests/` | window cases from the sweep, unit benches, and the bad-input case of the placement check |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's copy |
| `flow/` | ORFS settings and the block's Tcl for floorplan, macros, pins, fences, taps, power grid, scan and clock |
| `scripts/` | the placement check and the CI script |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, unit boundaries, integration notes and review table |
| `runs/` | the run table and the record of each run that decided something |
