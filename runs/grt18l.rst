Trial grt18l: the placement check after the final diodes
========================================================

Run clk18 (``clk18.rst``) stopped at the global-routing stage's last placement check, after the diodes that the stage places on its final routes since commit 14273b0::

   [WARNING DPL-0011] Padding check failed (1).
    u_asm/u_win/place30671
   [ERROR DPL-0033] detailed placement checks failed.

The antenna repair legalizes its diodes itself, and a diode came to stand in the one free site that the window's padding keeps beside each window cell. Grt17a, where the repair was tried, happened to pass the check.

Two ways out were tried on clk18b's database (the same stage with the check made non-fatal), at two and three threads:

- Legalizing again with an incremental route of the moved cells' nets (``grt18l/legalize.tcl``): ``detailed_placement`` moved cells by 269 um in all, at most 5.9 um, and the incremental route then stopped with ``[ERROR GRT-0183] Net u_asm/u_win/_05324_: heap underflow during 3D maze routing``, the fault that already keeps the stage's other incremental routes out of the resistance-aware mode.
- Dropping the window's padding before the check (``grt18l/padding.tcl``). The same database, loaded with the stage's settings, failed the check with the padding (216 cells in this session's state, where the stage reported one) and passed it without::

     dint global padding 0, window padding 1
     [WARNING DPL-0011] Padding check failed (216).
     [ERROR DPL-0033] detailed placement checks failed.
     dint check_placement with the window's padding: DPL-0033
     dint check_placement without the window's padding: passed

The padding only keeps routing room in the window. Its sites are free for the diodes as they are for the ECO stage's diodes, so ``flow/antenna.tcl`` now drops it after the final diodes, before the check. The check still covers overlaps, rows, sites and conb_1's padding, which is a layout rule. Why the same database shows 216 padding failures here and one in the stage was not found. The change was not run through a whole global-routing stage.
