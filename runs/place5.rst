Run place5: placement at a density of 0.45
==========================================

Global routing of cts3 overflowed in the window (``cts3.rst``), so placement ran again with ``PLACE_DENSITY`` at 0.45 in place of 0.60, now set in ``flow/place.mk``. The synchronizer first-stage nets are held with dont_touch from global placement on. A first try stopped in the stitching hook, because odb refuses a connection to a dont_touch net::

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_lane0/u_read_sync/stage1\[4\]

``flow/post_global_place.tcl`` now clears the flag on the 30 held nets for the scan links and sets it again. An earlier try in a separate work folder had stopped in the same hook for the opposite reason: timing-driven placement had put a buffer behind ``u_tx/u_credit_sync/stage1``, which the stitching refuses. Figures below are at ss with ideal clocks and the functional constraints (``make report``).

.. list-table::
   :header-rows: 1

   * - Figure
     - place4
     - place5
   * - Placed cells
     - 63,729
     - 64,509
   * - Standard-cell area (um2)
     - 916,356
     - 925,476
   * - Utilization
     - 46.1%
     - 46.2%
   * - WNS / TNS (ns)
     - -0.60 / -15.26
     - -0.10 / -0.57
   * - Worst hold (ns)
     - +0.40
     - +0.28

The worst setup path is again the window's select-and-mark loop (DR2), from ``u_asm/u_win/g_couple[0].pend_q[0]`` to ``u_asm/u_win/g_couple[7].pend_q[1]``, through 20 stages and 12.33 ns of data arrival against 12.23 ns required. The layout picture is ``place5/layout.png``: the window now spreads over about a third more of the core's middle.
