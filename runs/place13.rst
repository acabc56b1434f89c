Runs place13 and place13c: the window loop at placement and global routing
===========================================================================

Run place13 placed route12's synthesized netlist and floorplan again with the flow changes of commit f1f1079: the scan ports buffered at stitching, each macro's read-data registers held at its ``dout1`` pins through global placement, an antenna ratio margin of 10 in place of 30, and slew, capacitance and hold repair after the antenna repair at global routing. Run place13c took place13's clock tree and ran global routing with the clock nets held to met3 and met4, and run place13d repeated place13c with the repair after antenna repair reworked. They ran with six, four and six threads beside other runs. None was routed in detail.

Where the loop's time goes
--------------------------

``flow/loop_split.tcl`` takes the worst path from a couple's registers into ``pend_q`` or ``wait2_q`` at ss and splits it into the launching register's clock-to-output, the cells after it, the wires, and the clocks at either end. At global routing it runs after each repair step; on a placed or routed database it runs through ``scripts/loop_report.tcl`` (placement parasitics, or the sign-off's SPEF of each corner).

.. list-table::
   :header-rows: 1

   * - Stage, run
     - Slack (ns)
     - Clock to Q (ns)
     - Cells, buffers, delay (ns)
     - Wires (ns)
     - Launch, capture clock (ns)
   * - synthesized alone, no wires (``dr2.rst``)
     - +4.07
     - in the cells
     - 14, 0, 8.57 with clock to Q
     - 0
     - ideal
   * - placed, route12's placement
     - -1.313
     - 1.036
     - 26, 14, 12.267
     - 0.188
     - ideal
   * - placed, place13
     - -1.422
     - 1.097
     - 26, 14, 12.357
     - 0.201
     - ideal
   * - global routing, place13, after timing repair
     - -2.218
     - 2.735
     - 25, 13, 11.195
     - 0.341
     - 3.154, 2.868
   * - global routing, place13, after antenna repair
     - -2.436
     - 2.738
     - 22, 10, 10.589
     - 0.985
     - 3.195, 2.735
   * - global routing, place13c, after timing repair
     - -0.669
     - 0.834
     - 23, 11, 11.536
     - 0.269
     - 3.222, 2.878
   * - global routing, place13c, after antenna repair
     - -0.878
     - 0.904
     - 24, 12, 11.772
     - 0.457
     - 3.226, 2.830
   * - routed, route12, sign-off SPEF
     - -3.082
     - 2.363
     - 24, 13, 11.283
     - 1.532
     - 3.373, 2.851

The loop's logic is about 8.6 ns. Placement adds about 4 ns of cells, half of them buffers that repair puts on the window's long nets, while the wires themselves stay under 0.35 ns until antenna repair and detailed routing. After routing, three things add up on route12's worst path: the launching ``onehot_q[15]`` (``sdfxtp_2``) drives 350 fF with a 2.73 ns slew, so its clock-to-output is 2.36 ns; the wires take 1.5 ns; and the capturing register's clock comes 0.52 ns before the launching one. The loop's cells themselves come out no slower than placed.

Clock skew inside the loop
--------------------------

Route12's launching register hangs on couple 3's gated clock. At the clock tree stage its branch was estimated with a 0.031 ns wire and a 0.299 ns slew into the clock gate; routed, the same wire took 0.298 ns with a 0.672 ns slew, and the gate then 0.660 ns. A group driver further down went from 0.017 to 0.204 ns of wire. The clock nets were allowed on met1 to met4, and in the window they were routed on met1 and met2, whose wires have over five times the resistance of met3 and met4. The ungated branch of the capturing register changed little, so the tree, balanced on placement estimates, came out 0.52 ns apart inside the loop.

With the same placement and tree, place13c held the clock nets to met3 and met4. Global routing was free of overflow in both runs:

.. list-table::
   :header-rows: 1

   * - Global routing
     - place13, clocks on met1 to met4
     - place13c, clocks on met3 and met4
   * - After slew and capacitance repair, WNS / TNS (ns)
     - -3.23 / -305.66
     - -1.55 / -251.62
   * - After timing repair
     - -2.22 / -329.32
     - -0.67 / -29.18
   * - After antenna repair, margin 10
     - -2.44 / -348.72
     - -0.88 / -72.73
   * - Buffers from slew repair, hold buffers
     - 460, 90
     - 450, 39
   * - Diodes in five rounds
     - 5,429, 1,231, 538, 240, 55
     - 5,354, 1,219, 523, 229, 78
   * - Usage of met1 / met2 / met3 / met4, overflow
     - 40.7% / 36.9% / 36.0% / 16.7%, 0
     - 39.4% / 34.9% / 37.2% / 19.9%, 0

The flow now routes clocks on met3 and met4 (``flow/global_route.tcl``). In run place6, at a density of 0.40, the same limit had left 1,019 overflows (``grt6.rst``); at 0.32 it leaves none. Extracted skew after detailed routing has not been measured with it.

Electrical repair after antenna repair
--------------------------------------

Both runs stopped at the new repair after antenna repair:

    [ERROR EST-0104] inconsistent parasitics state
    Error: global_route.tcl, 121 EST-0104

Run place13d took place13c's tree again with the repair moved onto a full route (the design routed again in full after antenna repair, then repair, a second full route and antenna repair on the final routes). Its figures up to antenna repair equalled place13c's exactly (-1.55, -0.67 and -0.88 ns), and the repair stopped once more with the same error after the full route. OpenROAD raises EST-0104 when nets with invalid parasitics are pending as the resizer starts; which nets the antenna repair leaves so was not found. The step is taken out of the flow; slew and capacitance are repaired before antenna repair only, as in route12, and the slew misses after routing stay open. The end of the stage, with its new ``report_clock_skew`` lines (which stop with ``can't read "clks"`` when given ``-clock``, so they report every clock), was checked on place13d's clock tree database.

Read-data registers and scan ports
----------------------------------

The 270 read-data registers in use (30 of 32 bits on each of the nine macros) were set outside each macro's halo at their ``dout1`` pins and held through global placement. The first placement stopped in placement repair:

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_out5_port_buffer/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_wft/g_entry\[3\].parity_start_q\[33\]

The scan port buffers had been held (dont_touch) at stitching. They are no longer held. The stitching stage adds one buffer at each of the eight ``scan_in`` ports and at each ``scan_out`` port that sits on its tie cell (all eight in this netlist), and fails if any scan port is then not on a buffer of its own. The placement was continued from the same global placement with the hold flags cleared. ``scripts/check_floorplan.tcl`` on place13's placement: 0 misses, utilization 46.5%, 14,236 flops; ``signoff run --early``: 5 passed (lock, exceptions, constrained, sdc, placement).

Wall time
---------

.. list-table::
   :header-rows: 1

   * - Stage (threads)
     - place13
     - place14 (``dr3.rst``)
   * - Synthesis, floorplan
     - taken from route12
     - 5 min 14 s, 3 min
   * - Global placement (6; place14 4)
     - 22 min 19 s
     - 29 min 13 s
   * - Placement repair, detailed placement
     - 14 min 1 s, 6 min 32 s
     - 12 min 49 s, 6 min 22 s
   * - Clock tree
     - 12 min 47 s
     - not run
   * - Global routing to the stop
     - 69 min 55 s (place13c 66 min 20 s with 4 threads, place13d 71 min 29 s with 6)
     - not run

Not run: detailed routing of either placement, and the extracted clock skew with clocks on met3 and met4.
