.. ======================================================================
.. c0_added_cells.rst    cells that C0's layout adds, against run r16
.. ======================================================================

=========================================
Runs r20 and r22: Cells Added in C0
=========================================

1 Cause
=======

C0 is laid out to B0's limits on a core 7% smaller than A0's, so every
cell that the layout adds costs more of the outline. ``make added-cells``
(``make REV=c0 added-cells`` for C0) classes each cell of the final layout
that synthesis did not give, as the record of run r10 describes. Run r20 is
C0 with the delay cells freed for hold repair. Run r22 adds the scan chains
stitched again by clock-tree leaf after the tree is built.

2 Changes
=========

Hold repair in A0 took BUFx2 and BUFx4 cells, since the load script bars
every cell of the weak ``xp`` sizes. C0's clock and route stages free
HB1xp67 to HB4xp67 for hold repair alone. With 10 ps of hold uncertainty
against A0's 5 ps, the hold cells of r20 take 530 um2, against 796 um2 in
run r16.

In r20, all 2,404 scan links that carried hold cells joined flops on two
different leaves of the register tree, and none of the 7,142 links within a
leaf had one (counted from the final DEF). The chains were stitched by
location at placement, before the tree existed. C0's clock stage now walks
each chain from its scan_in port, through the repair buffers and inverters
on its links, and stitches it again with the flops of each leaf in a row,
each half of the chain on its own, and with its first and last flops kept:

.. code-block:: text

   scan_order: 16 chains, links between leaves 7996 before and 1944 after, 1079 buffers removed

The hold cells on scan paths fell from 5,000 to 1,054, and the scan links
with hold cells from 2,404 to 633. The scan-shift check passed on r22's
netlist, 16 chains of 16,968 flops.

Run r21 kept the placement's setup repair to sizing alone (runs record, C0
floorplan, runs r17 to r21). The later stages added most of the cells back,
and setup fell to +5.9 ps, so that change is not kept.

3 Figures
=========

The table below gives the cells and area by class. Counts leave taps out,
area includes them. In C0, the setup repair at placement, which buffered
after sizing left 23 ps, names its buffers as the placer's buffering does,
so they count in that class.

============================================  ================  ================  ================
Class                                         r16 (A0)          r20 (C0)          r22 (C0)
                                              cells, um2        cells, um2        cells, um2
============================================  ================  ================  ================
Synthesized standard cells                    97,790, 13,694    99,103, 13,803    99,103, 13,803
Slew and load repair                          12,673, 1,248     17,360, 2,023     17,580, 2,022
Setup repair buffers at placement (placer)    0, 0              15,106, 973       14,623, 946
Setup repair buffers, clock and route         10,883, 708       0, 0              0, 0
Setup repair, rebuilt logic                   0, 0              4,198, 436        3,359, 355
Hold cells, scan paths                        5,399, 418        5,000, 297        1,054, 63
Hold cells, SRAM read data                    2,176, 176        1,115, 91         1,130, 92
Hold cells, port inputs                       592, 46           505, 37           417, 32
Hold cells, other paths                       2,000, 157        1,778, 105        1,707, 101
Clock tree, all buffers and chains            1,293, 245        1,196, 218        1,196, 218
Port buffers and tie cells                    669, 53           669, 57           669, 56
Taps and end caps                             (11,708), 341     (11,484), 335     (11,484), 335
Removed synthesized cells                     -533, -40         -3,651, -369      -3,418, -344
Final standard cells, taps aside              132,942, 18,142   142,379, 19,277   137,420, 18,994
============================================  ================  ================  ================

The scan flop swap adds 1,336 um2 in A0 and 1,487 um2 in r22 to the kept
cells' area, and size changes 101 and 162 um2.

4 Classes Not Changed
=====================

The ``scan_en`` tree takes 1,906 buffers (271 um2) in r22, against 1,341
(144 um2) in r16, since C0's repair aims at 85.5 ps, not 90 ps. A tree of
its own for ``scan_en`` was not tried. The full-adder outputs take 6,722
buffers (329 um2), most of them from the setup repair at placement.
Synthesis maps the adders to ``FAx1``, and an adder map without it was not
tried. The index write bus (each lane's ``ram_wdata`` and the unpacker's
``wr_data``) takes 6,910 buffers (749 um2) against 2,720 (300 um2) in r16.
Each ``ram_wdata`` bit still drives the SRAMs of both halves from one
register, which the RTL freeze keeps (record of run r10, section 5).

5 Not Checked
=============

The hold cells are classed by structure within three levels of logic, not
by the timed paths that repair padded. The effect of the delay cells and
of the scan order was measured on one run each.
