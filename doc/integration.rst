DINT integration
================

The ``dint`` block is placed once on the chip, between the burst demodulator array on its west side and the turbo decoder cluster on its east side. It is delivered as a hard block with its own clock trees, scan chains and power grid. Its ports and registers are stated in the DINT interface, and its design in the DINT specification.

The block is not signed off. The figures below are those of run route12 and its whole sign-off run (run record of route12), unless another source is named; the core clock insertion and the Status section give those of run route21, the newest routed layout and its whole sign-off (run record of route21). Route12 misses setup at ss, ``core_clk`` skew at ss, hold at two endpoints at ff, slew and capacitance on the window's nets and two port buffers, as listed under Status, so each of its figures will be replaced by the figure of the release run. Figures marked as estimates rest on the SRAM macros' timing view, which exists for the typical corner only and is used at every corner.

Outline
-------

The outline is a rectangle with its origin at the lower-left corner of the die. The die and the core are fixed in the flow at the figures below, with an aspect of 1.6:1, a margin of about 12 µm to the die edge and whole rows and sites, so the outline does not follow the netlist's area.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - (0, 0) to (3,454.415, 2,168.010) µm
   * - Die area
     - 7,489,206 µm², within the specification's goal of 7,500,000 µm²
   * - Core
     - (12.420, 13.600) to (3,442.180, 2,154.240) µm, 3,429.76 × 2,140.64 µm
   * - Rows
     - site ``unithd``, 0.46 × 2.72 µm
   * - Standard-cell area
     - 1,068,480 µm²

The nine SRAM macros are placed as below. The north row is mirrored about the x axis, so that the read ports of both rows face the channel between them.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Lower-left corner (µm)
     - Orientation
   * - ``u_store0/g_2kbyte.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - (270.94, 1,695.66)
     - MX
   * - ``u_store1/g_2kbyte.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - (1,014.30, 1,695.66)
     - MX
   * - ``u_store2/g_2kbyte.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - (1,757.20, 1,695.66)
     - MX
   * - ``u_store3/g_2kbyte.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - (2,500.56, 1,695.66)
     - MX
   * - ``u_store4/g_2kbyte.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - (201.02, 54.40)
     - R0
   * - ``u_store5/g_2kbyte.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - (944.38, 54.40)
     - R0
   * - ``u_store6/g_2kbyte.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - (1,827.12, 54.40)
     - R0
   * - ``u_store7/g_2kbyte.u_macro``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - (2,570.48, 54.40)
     - R0
   * - ``u_desc/g_1kbyte.u_macro``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - (372.60, 880.74)
     - R0

Pins
----

Every signal pin lies on the die edge. The pins are placed by ``flow/floorplan.tcl`` in the order below, west and east pins from north to south and south pins from west to east.

.. list-table::
   :header-rows: 1

   * - Side
     - Layer
     - Pin shape (µm)
     - Pitch (µm)
     - Pin centres (µm)
     - Ports in order
   * - West
     - met3
     - 1.0 × 0.6
     - 2.72
     - y = 1,116.90 to 1,095.14 (lane 0), 1,072.70 to 1,050.94 (lane 1)
     - ``rxN_llr[5:3]``, ``rxN_valid``, ``rxclkN``, ``rxN_sob``, ``rxN_llr[2:0]`` for lane 0, then the same for lane 1
   * - East
     - met3
     - 1.0 × 0.6
     - 2.72
     - y = 1,141.38 to 1,027.14, and 1,017.62 for ``credit_rtn``
     - ``tx_tag[2:0]``, ``tx_valid``, ``tx_sob``, ``tx_eob``, ``tx_data[35:21]``, ``txclk``, ``tx_data[20:0]``, ``credit_rtn``
   * - South
     - met2
     - 0.28 × 1.0
     - 1.38
     - x = 1,653.47 to 1,801.13
     - ``scan_out[7:0]``, ``scan_in[7:0]``, ``scan_en``, ``test_mode``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``, ``rst_n``, ``core_clk``, ``irq``, ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pstrb[3:0]``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``

The west and east pin groups sit about the core's mid-height (y = 1,083.92 µm), and ``txclk`` lies among the transmit data at y = 1,084.26 µm. The south pins are centred on the middle of the 200 µm corridor between ``u_store5`` and ``u_store6``, with ``core_clk`` at x = 1,726.61 µm. The side pitch is four met3 tracks and the south pitch three met2 tracks.

Layers
------

Signals are routed on met1 to met4. Clock nets are kept on met3 and met4 except at their pins. met5 carries only the power straps and the supply pins. The routing tracks are those of the PDK.

.. list-table::
   :header-rows: 1

   * - Layer
     - Track pitch (µm)
     - Use in the block
   * - met1
     - 0.34
     - signals, standard-cell rails
   * - met2
     - 0.46
     - signals, south pins
   * - met3
     - 0.68
     - signals and clocks, west and east pins
   * - met4
     - 0.92
     - signals and clocks, vertical power straps
   * - met5
     - 3.40
     - horizontal power straps, supply pins

The block uses met1 to met5 across its whole core, so chip wiring must go round it.

Power
-----

The supply pins are the block's met5 straps. ``VDD`` has 78 pin shapes and ``VSS`` 79, each a horizontal strip 1.6 µm wide from x = 12.42 to 3,442.18 µm. The ``VSS`` strips are centred at y = 27.2 µm and every 27.2 µm up to 2,148.8 µm, and the ``VDD`` strips at y = 40.8 µm and every 27.2 µm up to 2,135.2 µm. The chip grid connects to them from above. The grid inside the block is built by ``flow/pdn.tcl`` as follows.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width (µm)
     - Pitch per net (µm)
   * - met1
     - rails along every cell row
     - 0.48
     - 2.72 (row height)
   * - met4
     - vertical straps over the standard-cell area, stopped at the macros
     - 1.6
     - 27.14
   * - met5
     - horizontal straps over the whole core, which are the supply pins
     - 1.6
     - 27.2

The met5 straps land on the met4 rings (``vccd1``, ``vssd1``) of every SRAM macro. Vias join met1 to met4 and met4 to met5.

Route12's sign-off run measured 135.8 mW on the testbench's workload in the functional mode at tt, with 6 mW added for each SRAM macro as the specification assumes. The static drop at that power, fed over the met5 pins, is 0.911 mV on ``VDD`` and 0.882 mV on ``VSS`` (0.05% of the supply), against the specification's limit of 3% per rail. Both figures are estimates, because the macro power is an assumption and the macros have a typical view only. The limit applies to the block alone. The drop of the chip grid up to the block's pins adds to it, so the chip budget must leave room for both.

Keep-outs
---------

The keep-outs inside the block come from the floorplan scripts. The block sets no keep-out outside its own outline.

.. list-table::
   :header-rows: 1

   * - Keep-out
     - Extent
     - Set by
   * - Cell rows around every macro
     - 10 µm on each side
     - ``flow/tapcell.tcl``
   * - Power grid halo around every macro
     - 2 µm on each side
     - ``flow/pdn.tcl``
   * - Soft placement blockages in the 60 µm gaps between neighbouring macros of a row
     - five gaps, the height of the row
     - ``flow/macros.tcl``
   * - Fence ``lane0_capture``, lane 0 capture flops and input buffers
     - (12.42, 1,085.28) to (52.44, 1,126.08) µm
     - ``flow/fences.tcl``
   * - Fence ``lane1_capture``, lane 1 capture flops and input buffers
     - (12.42, 1,041.76) to (52.44, 1,082.56) µm
     - ``flow/fences.tcl``
   * - Fence ``transmit_out``, the 42 output flops, the 43 output buffers of ``tx_*`` and ``txclk``, and four ``core_clk`` tree buffers
     - (3,402.16, 1,017.28) to (3,442.18, 1,150.56) µm
     - ``flow/fences.tcl``

The placers of this OpenROAD ignore soft blockages, and the gaps stayed empty in every placement (run record of grt6).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Relation
   * - ``core_clk``
     - chip clock generator
     - 13.333 ns
     - main clock
   * - ``rxclk0``, ``rxclk1``
     - forwarded by the demodulator with each lane
     - 20 ns
     - asynchronous to the core and to each other
   * - ``pclk``
     - control bus
     - 40 ns
     - asynchronous
   * - ``txclk``
     - output, ``core_clk`` inverted inside the block
     - 13.333 ns
     - generated, forwarded to the decoder

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. The constraints derate cells and wires by 5% for on-chip variation, and the macros by 10%.

Core clock insertion
^^^^^^^^^^^^^^^^^^^^

The neighbouring blocks balance their trees to the ``core_clk`` insertion below, measured by ``scripts/clock_report.tcl`` from the ``core_clk`` pin to every flop and macro clock pin of the final layout, with the sign-off's extraction at each corner and the derates of the constraints. The tree reaches 14,011 flops and 18 macro clock pins. The figures are estimates, because they include the macro clock pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - ff
     - Limit
   * - Insertion, latest arrival
     - **3.823 ns**
     - 1.376 ns
     - 3.5 ns at ss
   * - Earliest of the late arrivals
     - 3.313 ns
     - 1.208 ns
     -
   * - Skew
     - 0.510 ns
     - 0.168 ns
     - 0.6 ns

These are run route21's figures (run record route21), its final layout with the sign-off's extraction; route18's were 3.304 and 1.211 ns of insertion and 0.649 and 0.220 ns of skew. At ss the latest pin is ``u_asm/u_win/g_couple[7].onehot_q[47]`` and the earliest of the late arrivals ``u_pgm/st_wr_addr[5]``; at ff they are ``u_pgm/st_wr_data[41]`` and ``u_asm/g_ctx[0].pages_q[17]``. Route21 meets the skew limit and misses the insertion limit at ss by 0.323 ns, so the neighbours must not take these figures as final: the release run's replace them.

Transmit clock
^^^^^^^^^^^^^^

The 42 transmit outputs are launched on the rising edge of ``core_clk`` from flops in the fence ``transmit_out``. ``txclk`` is taken from a leaf buffer inside that fence, which also clocks transmit flops, and inverted by ``u_tx/u_txclk_inv`` (``sky130_fd_sc_hd__clkinv_4``) just west of the fence, so it rises in the middle of each couple. In route12 a delay cell (``txclk_delay``, ``sky130_fd_sc_hd__clkdlybuf4s50_1``) and the port buffer follow the inverter, because ``flow/transmit.tcl`` sizes that path until the rising ``txclk`` lands among the data at the pins. The decoder samples ``tx_*`` on the rising edge of ``txclk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - ff
     - Limit
   * - ``txclk`` rising at the pin, latest arrival after the falling edge of ``core_clk`` at its pin
     - 5.120 ns
     - 1.998 ns
     -
   * - Clock-to-pin spread across ``tx_*`` and ``txclk``
     - 0.501 ns
     - 0.330 ns
     - 1.0 ns

The data is stable for half a period (6.667 ns) on each side of the ``txclk`` edge when ``core_clk`` has a 50% duty cycle and the pins have no spread. The decoder needs 4.5 ns of setup and 4.5 ns of hold, which leaves 2.167 ns on each side. Route12's spread uses 0.501 ns of that at ss and 0.330 ns at ff. The rest must cover the duty-cycle error of ``core_clk``, which moves the ``txclk`` edge one for one, and any mismatch of the chip's route from the block's pins to the decoder, because the budget is stated at the block's pins.

``credit_rtn`` is asynchronous and passes a two-flop synchronizer on ``core_clk``, so it has no timing relation to ``txclk``. The decoder changes it at most once in four ``txclk`` cycles.

Lane interface
--------------

Each lane's data is valid at the pins from 4.0 ns before to 4.0 ns after the rising edge of its ``rxclkN``. The eight capture flops of each lane and their input buffers stand in the lane's fence beside the west pins, and each lane clock has its own tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 0, ss
     - Lane 1, ss
     - Lane 0, ff
     - Lane 1, ff
     - Limit
   * - Capture clock insertion
     - 1.133 ns
     - 1.088 ns
     - 0.432 ns
     - 0.414 ns
     - 2.0 ns
   * - Data-minus-clock arrival at the capture flops, late
     - −0.770 to −0.738 ns
     - −0.735 to −0.671 ns
     - −0.305 to −0.295 ns
     - −0.290 to −0.268 ns
     -
   * - Data-minus-clock spread
     - 0.032 ns
     - 0.064 ns
     - 0.010 ns
     - 0.022 ns
     - 1.5 ns

The data path from a lane pin to its capture flop is shorter than the clock path by the amounts in the second row. At ss the capture flops therefore see the data valid from about 4.7 ns before to 3.3 ns after their clock edge.

Control and test ports
----------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Timing at the block's pins
     - Reference
   * - ``apb_*`` inputs
     - input delay at most 16 ns and at least 0 ns
     - ``pclk``
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - output delay at most 16 ns and at least 0 ns, launched from flops
     - ``pclk``
   * - ``irq``
     - output delay at most half a period (6.667 ns), launched from a flop
     - ``core_clk``
   * - ``credit_rtn``
     - asynchronous, two-flop synchronizer
     - none
   * - ``rst_n``, ``presetn``
     - asynchronous assertion, release through two-flop synchronizers
     - none
   * - ``scan_en``, ``test_mode``
     - static in each mode
     - none
   * - ``scan_in[k]``, ``scan_out[k]`` in functional mode
     - 40% of the chain's clock period on each side
     - clock of chain k

The APB and ``irq`` delays refer to the register nearest the mean clock arrival of their clock. Every port is driven and loaded as by a ``sky130_fd_sc_hd__buf_4`` with 10 fF. The constraints of both modes are in ``constraints/dint_func.sdc`` and ``constraints/dint_shift.sdc``, and the specification's port budgets in ``signoff/dint.limits.toml``. Route12's sign-off slack check failed only on the internal paths listed under Status, and its port items passed at every corner.

Resets and bring-up
-------------------

``rst_n`` resets the core and both lane domains, and ``presetn`` the APB side alone. What each clears and what the ports do meanwhile is stated in the DINT interface, Resets.

.. list-table::
   :header-rows: 1

   * - Rule
     - Length
   * - ``rst_n`` low, with ``pclk`` and ``core_clk`` running
     - at least 200 ns
   * - ``presetn`` low
     - at least 4 ``pclk`` cycles
   * - Wait from the rise of ``rst_n`` to the first APB access
     - at least 8 ``pclk`` cycles
   * - ``rxN_valid`` sampled low after ``rst_n`` rises
     - the first 8 rising edges of ``rxclkN``
   * - ``credit_rtn`` steady around the ``CREDIT`` write with ``START`` set
     - from the start of the APB access until it completes

The block is brought up in this order after power-on and after any reset of ``rst_n``.

#. Hold ``rst_n`` and ``presetn`` low for their minimum times, with ``test_mode`` and ``scan_en`` low.
#. Start the first APB access at least 8 ``pclk`` cycles after ``rst_n`` rises. ``STATUS.READY`` then reads 1.
#. Write each waveform entry that is used, by writing ``STAGE0`` to ``STAGE3`` and then the entry number to ``COMMIT``. A commit that ends with ``apb_pslverr`` has changed nothing.
#. Empty or reset the decoder, and write ``CREDIT`` with ``START`` set and the decoder's free space in couples, while the decoder holds ``credit_rtn`` steady.
#. Write ``TIMEOUT`` and ``IRQ_ENABLE`` as needed, and set ``CTRL.ENABLE``.

The lane senders hold ``rxN_valid`` low on the first eight rising edges of ``rxclkN`` after ``rst_n`` rises and then start with a tag beat. A reset of ``rst_n`` alone clears the waveform table and takes the link down, so steps 2 to 5 are repeated after it. A reset of ``presetn`` alone leaves the core and its traffic untouched and needs no set-up again.

An entry with bursts in flight cannot be committed. To change it in service, software clears ``CTRL.ENABLE`` or stops the carriers that use the entry, and repeats the commit until it passes.

Scan
----

Every flop is a scan flop, and the eight chains are cut by clock domain. ``scan_in[k]`` and ``scan_out[k]`` carry chain k. The lengths below are those of route12's layout, and ``flow/stitch.tcl`` writes the shift order of every chain to ``dint_scan_chains.txt`` in the flow's results.

.. list-table::
   :header-rows: 1

   * - Chain
     - Shift clock
     - Flops
   * - 0
     - ``rxclk0``
     - 143
   * - 1
     - ``rxclk1``
     - 143
   * - 2
     - ``pclk``
     - 92
   * - 3
     - ``core_clk``
     - 2,772
   * - 4
     - ``core_clk``
     - 2,771
   * - 5
     - ``core_clk``
     - 2,772
   * - 6
     - ``core_clk``
     - 2,771
   * - 7
     - ``core_clk``
     - 2,772

Every chain shifts on the rising edge of its clock with no inversion. In the shift mode the ports are set as follows.

.. list-table::
   :header-rows: 1

   * - Port
     - Setting
   * - ``scan_en``
     - high, which also opens every clock gate
   * - ``test_mode``
     - high, which bypasses the reset synchronizers
   * - ``rst_n``, ``presetn``
     - held high, because they reach the flops directly
   * - ``core_clk``, ``rxclk0``, ``rxclk1``, ``pclk``
     - 40 ns each
   * - ``scan_in``, ``scan_out``
     - 16 ns (40% of the shift period) on each side for the tester
   * - ``rx0_*``, ``rx1_*``, ``tx_*``, ``apb_*``
     - 16 ns on each side for the tester

The block is reset as in Resets and bring-up before functional use after scan. In route12 ``scan_in[5]`` and ``scan_out[2]`` reach logic with no port buffer between; the flow now buffers every port at stitching, and route21 has a buffer on every port.

Hand-off views
--------------

``make handoff`` writes the views below to ``build/handoff/`` from the final layout and the sign-off's extraction of it at each corner (``make parasitics``), and then reads each view back (``scripts/check_views.sh``). ``make views RESULTS=... PARASITICS=...`` does the same for another run's results. No view is edited by hand, and the views stay preliminary until the block signs off. The LEF and the three timing models of run route21 are kept in ``views/`` (run record route21); those of route12 were read back in run handoff12.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/``
   * - Layout
     - ``dint.gds``
   * - Abstract, written by ``write_abstract_lef -bloat_occupied_layers``, with the supply pins on met5
     - ``dint.lef``
   * - Timing model at ss 100 C 1.60 V, tt 25 C 1.80 V and ff −40 C 1.95 V, functional mode
     - ``dint_ss.lib``, ``dint_tt.lib``, ``dint_ff.lib``
   * - Netlist with scan, without and with supply pins
     - ``dint.v``, ``dint.pg.v``
   * - Parasitics at each corner (OpenRCX with the kit's max, nom and min rules)
     - ``dint_ss.spef``, ``dint_tt.spef``, ``dint_ff.spef``
   * - Constraints, functional and scan shift, each readable alone
     - ``dint_func.sdc``, ``dint_shift.sdc``
   * - Insertion and skew of ``core_clk``, each lane and the transmit outputs, at ss and ff
     - ``reports/clocks_ss.txt``, ``reports/clocks_ff.txt``

Each timing model is written in a session of its own at one corner, from the functional constraints without their driving cells. The models leave out the OCV derates of the constraints, because ``write_timing_model`` sets them aside, so chip timing must derate the block's instance itself. ``txclk`` and the ``tx_*`` outputs are timed from ``core_clk`` in the models, because Liberty cannot describe a clock generated on an output port, and each ``txclk`` edge arc keeps only the transition that the clock makes. ``scan_en`` and ``test_mode`` have no arcs, since they are held at 0 in the functional mode. The arcs through the SRAM macros in every model are estimates.

The read-back checks compare the LEF with the routed layout (outline, and each pin with its use, direction, layers, sides and shapes), read each SDC alone on ``dint.v`` and fail on any warning, and compare each timing model at its corner with the block's own timing on the same SPEF, for setup and hold at every input and clock-to-output at every output, within 1 ps. On route12 every check passed: 172 of 172 pins, 646 arcs a corner with the largest difference 0.6 ps. On route21 every check passed as well, with the largest difference 0.6 ps at ss, 0.4 ps at tt and 0.3 ps at ff.

The flow reads two copies of the SRAM views, which the Makefile derives from the kit's files in the build. The Liberty copy drops the 0.04 ns ``max_transition`` of the kit's view on the ``addr0``, ``addr1`` and ``wmask0`` pins, which no HD cell meets on a routed net and which stops repair at the slow corner; the constraints' 1.0 ns limit holds these pins instead. The LEF copy gives every input pin ``ANTENNAGATEAREA 0.06``, under half the smallest input gate area of the HD library (0.126 µm²), because the kit's macro LEFs carry no antenna figures. The kit has only a typical view of the macros (TT, 1.8 V, 25 C), used at every corner, and the constraints derate the macros' delays by 10% at every corner (1.10 late, 0.90 early) on top of the 5% OCV derate. That 10% is a margin set in the constraints, not a characterized figure, so every figure through the macros (their read paths, the core_clk figures that include their clock pins, their output capacitance at ff, the model arcs through them, and the power and IR drop) is an estimate.

Status
------

Route21 was routed clean and taken through a whole sign-off (``scripts/signoff.sh --record``: ``signoff run signoff/dint.toml``, the own scripts and the views), whose command ended ``SIGNOFF FAIL``. Its RTL is that of the head, with the packer of commit 11927fa and the page search of 342f1aa, and the views in ``views/`` are route21's. The misses that remain in route21's layout are these; route18's, of the RTL before the packer, are given beside them.

.. list-table::
   :header-rows: 1

   * - Check
     - Route21
     - Route18
     - Limit
   * - Setup, functional mode at ss
     - −2.107 ns at 195 endpoints, the worst in the window's select-and-mark loop
     - −1.188 ns at 199 endpoints
     - 0 ns
   * - Hold, functional and shift modes
     - met at every corner, +0.025 ns at ff
     - met at every corner, +0.013 ns at ff
     - 0 ns
   * - ``core_clk`` insertion and skew at ss (own report, sign-off extraction)
     - 3.823 ns and 0.510 ns
     - 3.304 ns and 0.649 ns
     - 3.5 ns and 0.6 ns
   * - Slew and capacitance
     - 921 pins over the slew limit at ss (9 at tt, none at ff) and two outputs over their capacitance limit at ss, the worst on the window's nets; the SRAM read-data outputs pass at ff
     - 633 and 1 at ss
     - 1 ns, Liberty limits
   * - Port buffers
     - one on every port
     - one on every port
     - one on every port

Route21's run passed DRC, LVS, routing, antenna, grid, IR, power and clocks among its 27 passing checks; its ``rebuilt`` check failed because ``views/`` then held route18's views, and its ``record`` check only on a pending row that the run itself had emptied. The own clock reports, the scan shift simulation through all eight chains and the four-state simulation after reset were run on route21's final layout: the clock report fails on the insertion at ss and passes at ff, and both simulations pass. The figures of the other sections (scan chain lengths, transmit delay cell, power and IR) are route12's unless named.

The ECO stage ran on route12 (run eco12), route18 and route21 and failed its detour check each time, so nothing from it is in any of these layouts. Four ECO trials on route21 for the ``core_clk`` insertion and setup (runs eco22a to eco22d) were not taken either; the one that changed the clock tree alone brought the insertion at ss to 3.696 ns and the skew to 0.702 ns (run record eco22). The hand-off views of route12 were written and read back (run handoff12); they have not been checked with the block in a chip. The release run has not been made.
