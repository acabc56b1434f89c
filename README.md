# DINT

DINT is the DVB-RCS2 return-link burst deinterleaver and turbo codeword assembler of a satellite hub demodulator. It takes bursts of 6-bit soft symbols from two source-synchronous lanes, stores each burst striped over eight SRAM macros, and reads it back in turbo codeword order as duobinary couples on a forwarded-clock transmit port. It is one flat block in SystemVerilog on sky130 HD with a 75 MHz core clock, nine SRAM macros, APB4 control, full scan and clock gating.

![Routed block, run route10](runs/route10/routing.png)

The block is **not signed off**. Run route10 is the first routed layout: detailed routing ended with no violation, and the GDS passes DRC and LVS. Its whole sign-off run (`signoff run signoff/dint.toml`, both modes, ss, tt and ff) ended `SIGNOFF FAIL` with 23 checks passing and six failing: slack, electrical, clocks, grid, ir and rtl. Each failure now has a row in `signoff/pending`. The verdict was FAIL and not OPEN because those rows had keys the command did not count. A second whole run with the rows rekeyed printed all six as OPEN with the same figures, but was stopped during drc and gave no verdict (`runs/route10.rst`). The RTL was frozen at commit 612677c (`runs/freeze.rst`); one change followed, a shorter couple select in the window (commit 1cb7914, `runs/dr2.rst`).

The figures below come from run route10: RTL of commit 1cb7914, flow of commit 09b12b2, sign-off at commit 2f5a7ef (`runs/route10.rst`, `runs/signoff.csv`). The flow at the head of the repository has since changed in ways that route10 does not carry:

- synthesis keeps every register's state encoding (`runs/syn11.rst`),
- the core_clk tree stands the wide clock gates on the trunk (`runs/cts11.rst`) and balances with delay stages under light leaves, for the clock-pin slew limit (`runs/cts12.rst`),
- the txclk delay cell is connected to the supplies,
- global routing follows repair_design and repair_timing each with a full route, and repairs antennas once at the end (`runs/grt10.rst`),
- the ECO stage reads the sign-off's own parasitics and buffers scan ports that sit on logic (`runs/eco10.rst`).

Run place11 carries the first four but the slew-limited tree, and has reached global routing: setup -1.80 ns, no overflow (`runs/place11.rst`). Run place12 takes the slew-limited tree of run cts12 on place11's placement through global routing, to the same -1.80 ns (`runs/place12.rst`). None of these has been routed to GDS or signed off.

## Targets and results

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Throughput, lowest over bursts | at least 600 couples per 1000 cycles | 800 (workload), 625 (window, worst legal entry at WIN_DEPTH 8) | route10 sign-off, bench `window` |
| Peak throughput | 1000 | 1000 | route10 sign-off |
| Latency, FIFO to first couple | at most 14 core cycles | 12 | route10 sign-off |
| Window model, every legal entry | at least 0.6 couples per cycle | 0.683 at WIN_DEPTH 16, 0.618 at 8 | `runs/model.rst` |
| Cells | about 38,000 (ceiling 76,000 placed) | 59,186 synthesized; 66,566 placed; in the final layout, 15,518 antenna diodes and 15,248 repair buffers come on top | `runs/place10.rst`, `runs/route10.rst` |
| Utilization, outline | 45% at 1.6:1 | 46.6% placed, core 3,428.4 x 2,140.6 um, die 3,452.9 x 2,167.1 um | `runs/place10.rst`, `runs/freeze.rst` |
| Setup, func | WNS at least 0 | **-3.385 ns at ss** (210 endpoints, TNS -475.8 ns), +3.447 at tt, +3.467 at ff | route10 sign-off |
| Setup, shift | WNS at least 0 | +14.583 at ss, +16.365 at tt, +17.072 at ff | route10 sign-off |
| Hold, func and shift | at least 0 | **-0.324 ns at ss, -0.213 at tt, -0.144 at ff** (7 to 10 endpoints, total -1.085, -0.958, -0.600 ns) | route10 sign-off |
| core_clk insertion and skew | 3.5 ns at ss, 0.6 ns | **4.423 and 1.906 ns at ss**, skew **0.806 ns at ff** (extracted) | `runs/route10/clocks_*.txt` |
| Lane data-minus-clock spread | 1.5 ns | 0.045 and 0.043 ns at ss, 0.019 and 0.017 ns at ff | `runs/route10/clocks_*.txt` |
| Lane clock insertion | 2.0 ns | 1.076 and 1.046 ns at ss, 0.434 and 0.416 ns at ff | `runs/route10/clocks_*.txt` |
| Transmit clock-to-pin spread | 1.0 ns at both corners | 0.368 ns at ss, 0.137 ns at ff | `runs/route10/clocks_*.txt` |
| Clock pin slew (sign-off) | 150 ps at tt | **353.65 ps**, 13,217 of 14,245 pins over | route10 sign-off |
| Slew and capacitance (sign-off) | 1 ns, Liberty limits | **3,036 pins over the slew limit at ss**, 23 over capacitance, 2 scan ports unbuffered | route10 sign-off |
| Global routing overflow | none | 0 | `runs/place10.rst` |
| Detailed routing | no violation | 0 after 22 iterations and three antenna rounds | route10 sign-off (routing, antenna pass) |
| DRC, LVS | clean | DRC: 236 KLayout rules, no marker. LVS: 638,379 instances, no open or short | route10 sign-off |
| Static IR drop | 3% per rail | **not run by the sign-off** (a cell off the supplies); the flow's own analysis gave 0.34 mV on VDD and 0.33 mV on VSS (0.02%) | `runs/route10.rst` |
| Power on the workload | reported | 130.4 mW, func at tt, SRAMs from their Liberty only | route10 sign-off |
| Gate simulation, equivalence, crossings, structure | pass | pass (24 of 24, 6 of 6, 11 of 11, 7 of 7) | route10 sign-off |
| rtl check | pass | **fail**, 3,185 of 14,181 registers (recoded state machine); passes on the syn11 netlist | route10 sign-off, `runs/syn11.rst` |
| Scan shift, every chain | pass | pass on the final netlist, all eight chains | `runs/route10.rst` |
| Four-state after reset | no unknown control output | pass on the final netlist | `runs/route10.rst` |
| Coverage | 90% of lines and branches | 99.8% of lines (1,288 of 1,290), 99.4% of branches (509 of 512) | route10 sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | route10 sign-off |

## What is closed and what is open

Closed: the specification and interface (`doc/`), the review table (`doc/design_review.rst`), the reference model with its sweep of all 165,529 legal waveform entries, the full RTL, the twelve-run self-checking testbench, constraints for the functional and scan shift modes, and the flow from RTL to GDS with the floorplan, macro placement, pins, fences, power grid, scan flops, eight stitched chains, the designed core_clk tree, the balanced transmit clock and antenna repair. Route10 routes clean and passes DRC, LVS, routing, antenna, crossings, equivalence, gate simulation, structure and the bench goals. The scan shift and four-state simulations pass on its final netlist, and the hand-off views are written from it (`make handoff`).

Open, each with its figure in `signoff/pending`:

- Setup of the window's select-and-mark loop at ss (DR2), -3.385 ns. Weak buffers from placement drive routed wires of up to 0.43 pF, because nothing repaired slew and capacitance after antenna repair rerouted the window's nets at global routing. The same cause gives the electrical failures. Global routing now repairs with full routes (`runs/grt10.rst`); place11 ends it at -1.80 ns, about 0.9 ns of which is lost when the antenna diodes are legalized among the window's cells.
- core_clk insertion, skew and clock pin slew. The couples' gated clocks arrive late through long group nets, which also causes the hold misses. With placement parasitics the tree of `runs/cts12.rst` gives 3.098 ns insertion and 0.334 ns skew at ss and 0.117 ns clock-pin slew at tt, none of it yet routed.
- grid and ir, from the txclk delay cell without supply nets, fixed in the flow but not yet routed.
- The rtl check, which passes on the synthesis of `runs/syn11.rst`, not yet routed.
- The ECO stage (`flow/eco.tcl`). On route10 it now repairs from the sign-off's figures and routes its changes clean, but no round has reached the finishing stages (`runs/eco10.rst`).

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
| `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the later flow stages, each from the database of the one before; `eco` runs `signoff run --only parasitics` on the routed database and repairs slew, capacitance, setup (misses within 5 ns) and hold from those parasitics (`flow/eco.tcl`, not yet run to the finishing stages) |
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
