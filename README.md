# DINT

DINT is the DVB-RCS2 return-link burst deinterleaver and turbo codeword assembler of a satellite hub demodulator. It takes bursts of 6-bit soft symbols from two source-synchronous lanes, stores each burst striped over eight SRAM macros, and reads it back in turbo codeword order as duobinary couples on a forwarded-clock transmit port. It is one flat block in SystemVerilog on sky130 HD with a 75 MHz core clock, nine SRAM macros, APB4 control, full scan and clock gating.

![Placed block, run place10](runs/place10/layout.png)

The block is **not signed off**. It is placed on its designed floorplan with eight stitched scan chains and routes globally with no overflow, but detailed routing has not yet reached zero violations, so no GDS exists and the whole sign-off run has not been made. Setup timing is not met: the window's select-and-mark loop misses at ss. The RTL was frozen at commit 612677c (`runs/freeze.rst`); one change followed, a shorter couple select in the window (commit 1cb7914, `runs/dr2.rst`). The figures below come from run place10 (commit 09b12b2) unless the row says otherwise.

## Targets and results

Figures come from the runs named in the last column (`runs/index.rst`). Clock figures use placement parasitics, because no routed layout exists yet.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Throughput, lowest over bursts | at least 600 couples per 1000 cycles | 800 (workload), 625 (window, worst legal entry at WIN_DEPTH 8) | bench `workload`, `window` |
| Peak throughput | 1000 | 1000 | bench `workload` |
| Latency, FIFO to first couple | at most 14 core cycles | 12 | bench `workload` |
| Window model, every legal entry | at least 0.6 couples per cycle | 0.683 at WIN_DEPTH 16, 0.618 at 8 | `runs/model.rst` |
| Placed cells | about 38,000 (ceiling 76,000) | 66,566 after placement; the antenna diodes (about 15,000) and the repair buffers come on top at global routing | `runs/place10.rst` |
| Utilization, outline | 45% at 1.6:1 | 46.6%, core 3,428.4 x 2,140.6 um, die 3,452.9 x 2,167.1 um | `runs/place10.rst`, `runs/freeze.rst` |
| Setup at ss with OCV | WNS at least 0 | -2.20 ns, TNS -354.8 ns at the end of global routing after antenna repair; -0.447 ns after the flow's repair with global-routing parasitics; +0.001 ns after the clock tree stage; -1.29 ns at placement with ideal clocks | `runs/place10.rst` |
| Hold at ss and ff | at least 0 | met with the flow's 0.05 ns margin at global routing | `runs/place10.rst` |
| core_clk insertion and skew | 3.5 ns and 0.6 ns at ss | **3.65 ns and 0.87 ns at ss** (one macro clock pin, u_store3 clk1), 1.47 ns and 0.38 ns at ff | `runs/place10.rst` |
| Lane data-minus-clock spread | 1.5 ns | 0.065 and 0.046 ns at ss, 0.028 and 0.018 ns at ff | `runs/place10.rst` |
| Lane clock insertion | 2.0 ns | 1.37 and 1.33 ns at ss, 0.55 and 0.53 ns at ff | `runs/place10.rst` |
| Transmit clock-to-pin spread | 1.0 ns at both corners | 0.42 ns at ss, 0.15 ns at ff | `runs/place10.rst` |
| Global routing overflow | none | 0 | `runs/place10.rst` |
| Detailed routing | no violation | not finished: place10 at 631 violations after ten iterations (place9 2,029), nearly all met1 in the window | `runs/place10.rst`, `runs/route9.rst` |
| Static IR drop | 3% per rail | not run | open |
| Power on the workload | reported | not run | open |
| DRC, LVS | clean | not run | open |
| Gate simulation, equivalence, crossings, structure | pass | pass on the netlist after global routing of place9; rtl check open | `runs/route9.rst` |
| Coverage | 90% of lines and branches | 99.8% and 99.4% | `runs/dr2.rst` |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | `runs/dr2.rst` |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table (`doc/design_review.rst`), the reference model with its sweep of all 165,529 legal waveform entries, the full RTL, the twelve-run self-checking testbench, constraints for the functional and scan shift modes, the flow through global routing with the floorplan, macro placement, pins, fences, power grid, scan flops, eight stitched chains, the designed core_clk tree, the balanced transmit clock and antenna repair, and the scripts for the ECO stage (`make eco`), the hand-off views (`make handoff`) and the whole sign-off (`make signoff`). Global routing is free of overflow (DR12). On the netlist after global routing of place9, gate simulation, equivalence with the synthesized netlist, crossings and structure pass (`runs/route9.rst`). The scan shift simulation (`scripts/scan_shift.sh`) and the four-state simulation (`scripts/four_state.sh`) pass on the netlist after the clock tree stage of run cts5.

Open, each with its figure in `signoff/pending`:

- Setup timing of the window's select-and-mark loop (DR2). The shorter couple select cut the placed TNS to a quarter at the old density, but place10 still misses by 0.45 ns after the flow's repair and by 2.20 ns once antenna repair has run at global routing; the cause of that last loss is not yet separated.
- Detailed routing. At a density of 0.40 it stalled on met1 in the window's pin-dense tiles. The density is now 0.32, and detailed routing of place10 was at 631 violations after ten iterations, against 2,029 for place9, when the session stopped.
- The core_clk tree of place10 misses insertion and skew at ss at one macro clock pin.
- The rtl check, which fails on registers that synthesis recoded or merged (`runs/route9.rst`).
- With routing: GDS, the ECO stage, the whole sign-off run in both modes (timing at every corner with extracted parasitics, power, IR drop, DRC, LVS), the own scripts and the hand-off views on the final layout. The ECO stage and the sign-off scripts have not run on a routed layout.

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
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the later flow stages, each from the database of the one before; `eco` repairs timing on the routed database where the miss is within 0.2 ns (`flow/eco.tcl`) |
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
