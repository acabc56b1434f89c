Placement run place1: adder chains in the address generators
=============================================================

The trial placement of the full RTL at WIN_DEPTH 16 (commit c035fb0, stock sky130hd adder map) reached detailed placement with a core of 3,454.1 x 2,157.0 um, 75,512 placed cells, 46.6% utilization and WNS -10.98 ns, TNS -1,835 ns at ss with ideal clocks. Hold was +0.39 ns.

The worst path ran from ``u_asm/u_gen/keep_bits[0]`` to ``u_asm/u_gen/channel[83]`` in 22.95 ns. It is a chain of about fifteen ``sky130_fd_sc_hd__fa_1`` cells, each about 1 ns at ss::

   u_asm/u_gen/_6486_/COUT (sky130_fd_sc_hd__fa_1)   0.997    7.426
   u_asm/u_gen/_6485_/COUT (sky130_fd_sc_hd__fa_1)   1.090    8.516
   u_asm/u_gen/_6484_/COUT (sky130_fd_sc_hd__fa_1)   0.977    9.493
   ...
   u_asm/u_gen/channel[83]$_DFFE_PP_/D                        22.95   slack -10.98

The kit's adder map turns every addition into ripple carry chains of full-adder cells. With ``ADDER_MAP_FILE`` empty, Yosys keeps its own adder structure and the same path measured 12.4 ns before placement, for 3.5% more cells. That setting went into ``flow/config.mk`` for the next run, together with WIN_DEPTH 8 (``runs/synth1.rst``). Timing repair had also inserted about 9,000 buffers on this path family, which the next run no longer needs.
