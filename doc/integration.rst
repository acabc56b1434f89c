DINT integration
================

The ``dint`` block is placed once on the chip, between the burst demodulator array on its west side and the turbo decoder cluster on its east side. It is delivered as a hard block with its own clock trees and power grid. The ports and registers are stated in the DINT interface, and the design is described in the DINT specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Relation
   * - ``core_clk``
     - chip clock generator
     - 75 MHz
     - main clock
   * - ``rxclk0``, ``rxclk1``
     - forwarded by the demodulator with each lane
     - 50 MHz
     - asynchronous to the core and to each other
   * - ``pclk``
     - control bus
     - 25 MHz
     - asynchronous
   * - ``txclk``
     - output, ``core_clk`` inverted inside the block
     - 75 MHz
     - generated, forwarded to the decoder

In scan shift every input clock runs at 25 MHz. The neighboring blocks balance their trees to the block's ``core_clk`` insertion delay, which the hand-off reports give.

Transmit clock
^^^^^^^^^^^^^^

The 42 transmit outputs are launched on the rising edge of ``core_clk`` from flops fenced beside the east pins. ``txclk`` is taken from a leaf of the same tree inside that fence and inverted, so it rises in the middle of each couple. The decoder samples ``tx_*`` on the rising edge of ``txclk``.

At 50% duty cycle and with no spread, the data is stable for 6.667 ns on either side of that edge at the pins, and the decoder needs 4.5 ns of setup and 4.5 ns of hold. The 2.167 ns left on each side must cover the clock-to-pin spread across the outputs and ``txclk`` (at most 1.0 ns, the specification's limit) and any duty-cycle error of ``core_clk``, which moves the ``txclk`` edge one for one. The chip route from the block's pins to the decoder must keep ``txclk`` matched to ``tx_*``, because the budget is stated at the block's pins.

Credit return
^^^^^^^^^^^^^

``credit_rtn`` is asynchronous and is synchronized inside the block, so it needs no timing relation to ``txclk`` beyond the rate of change that the DINT interface gives under Credit.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget at the block's pins
     - Reference
   * - ``rx0_*``, ``rx1_*``
     - data valid from 4.0 ns before to 4.0 ns after the rising edge
     - ``rxclk0``, ``rxclk1``
   * - ``tx_*``
     - 4.5 ns setup and 4.5 ns hold at the decoder around the rising edge
     - ``txclk``
   * - ``apb_*``
     - input delay and output delay of 16 ns
     - ``pclk``
   * - ``credit_rtn``
     - asynchronous, at most one change in four ``txclk`` cycles
     - none
   * - ``rst_n``, ``presetn``
     - asynchronous assertion, minimum low times in the DINT interface, Resets
     - none
   * - ``scan_en``, ``test_mode``
     - held low in functional mode
     - none

Every port is driven and loaded as by a ``sky130_fd_sc_hd__buf_4`` with 10 fF. The lane capture flops lie beside the west pins, so the demodulator's forwarded clock and data must arrive at the pins within the window above. The constraints of both modes are in ``constraints/dint_func.sdc`` and ``constraints/dint_shift.sdc``.

Bring-up
--------

Software must bring the block up in this order after power-on or after any reset of ``rst_n``.

#. Hold ``rst_n`` low for at least 200 ns with ``pclk`` and ``core_clk`` running, and ``presetn`` low for at least 4 ``pclk`` cycles. ``test_mode`` and ``scan_en`` are low.
#. Start the first APB access at least 8 ``pclk`` cycles after ``rst_n`` rises. ``STATUS.READY`` then reads 1.
#. Write each waveform entry that is used, by writing ``STAGE0`` to ``STAGE3`` and then the entry number to ``COMMIT``. A commit that ends with ``apb_pslverr`` has changed nothing.
#. Empty or reset the decoder, and write ``CREDIT`` with ``START`` set and the decoder's free space in couples.
#. Write ``TIMEOUT`` and ``IRQ_ENABLE`` as needed, and set ``CTRL.ENABLE``.

The lane senders must give at least eight ``rxclkN`` cycles with ``rxN_valid`` low after ``rst_n`` rises before their first tag beat. A reset of ``rst_n`` alone clears the waveform table and takes the link down, so steps 2 to 5 are repeated after it. A reset of ``presetn`` alone leaves the core and its traffic untouched and needs no set-up again.

An entry with bursts in flight cannot be committed. To change it in service, software clears ``CTRL.ENABLE`` or stops the carriers that use the entry, and repeats the commit until it passes.

Scan
----

The block has eight scan chains, cut by clock domain. ``scan_in[k]`` and ``scan_out[k]`` carry chain k.

.. list-table::
   :header-rows: 1

   * - Chain
     - Shift clock
   * - 0
     - ``rxclk0``
   * - 1
     - ``rxclk1``
   * - 2
     - ``pclk``
   * - 3 to 7
     - ``core_clk``

During shift ``scan_en`` and ``test_mode`` are high, and every input clock runs at 25 MHz. ``scan_en`` opens every clock gate. ``test_mode`` bypasses the reset synchronizers, so ``rst_n`` and ``presetn`` reach the flops directly and must be held high while shifting. After scan the block must be reset as in Bring-up before functional use. The chain lengths come from the scan insertion run.

Power
-----

The block's supply pins are on met5, and the chip grid connects to them there. Inside the block, signals use met1 to met4, and power uses met4 and met5. The LEF gives the pins and obstructions.

Each of the nine SRAM macros is assumed to draw 6 mW. The block holds its own static drop to 3% per rail. That is this level's share of the drop, and the chip grid's drop up to the block's pins adds to it, so the chip budget must leave room for both. The block's power and drop come from the sign-off run on the workload's activity, and they are estimates because the macros have a typical view only.

Hand-off views
--------------

``make handoff`` writes the views below to ``build/handoff/`` from the final layout of the flow. The clock reports are copied from ``build/clocks/``, so ``make clock-reports`` must be run first. No view is edited by hand, and the views are preliminary until the block signs off.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/``
   * - Layout
     - ``dint.gds``
   * - Abstract
     - ``dint.lef``
   * - Timing model at ss 100 C 1.60 V, tt 25 C 1.80 V and ff −40 C 1.95 V
     - ``dint_ss.lib``, ``dint_tt.lib``, ``dint_ff.lib``
   * - Netlist, with scan, without the cells that have no signal pins
     - ``dint.v``
   * - Parasitics
     - ``dint.spef``
   * - Constraints, functional and scan shift
     - ``dint_func.sdc``, ``dint_shift.sdc``
   * - Clock insertion and skew of ``core_clk``, each lane and the transmit outputs, at ss and ff
     - ``reports/clocks_ss.txt``, ``reports/clocks_ff.txt``

The SPEF is the flow's one extraction, made with the platform's single rule set, and it serves every corner. There is no separate SPEF for minimum and maximum RC.

The constraints are the block's SDC for each mode, written flat by ``write_sdc`` on the final layout. Their port delays refer to the register nearest the mean clock arrival at ss and ff, which each file names as a reference pin.

Each timing model is written in a session of its own at one corner, from the functional constraints without their driving cells. The OCV derates of the constraints are not in the models, because ``write_timing_model`` sets them aside, so chip timing must derate the block's instance itself. ``txclk`` and the ``tx_*`` outputs are timed from ``core_clk`` in the models, because Liberty cannot describe a clock generated on an output port. The SRAM macros have a typical view only, so the arcs through them are estimates in the ss and ff models.

The figures that integration needs are filled in from the runs below. No figure is given here before its run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run that gives it
   * - ``core_clk`` insertion at ss, to every flop and macro
     - at most 3.5 ns
     - clock report of the final layout
   * - ``core_clk`` skew
     - at most 0.6 ns
     - clock report of the final layout
   * - lane clock insertion
     - at most 2.0 ns
     - clock report of the final layout
   * - data-minus-clock arrival across a lane's capture flops
     - within 1.5 ns
     - clock report of the final layout
   * - clock-to-pin spread across ``tx_*`` and ``txclk``, at both corners
     - at most 1.0 ns
     - clock report of the final layout
   * - power and static drop per rail
     - drop at most 3%
     - sign-off run on the workload's activity
