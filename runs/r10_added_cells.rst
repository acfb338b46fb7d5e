.. ======================================================================
.. r10_added_cells.rst    cells that the layout of run r10 adds
.. ======================================================================

=======================================
Run r10: Cells Added Beyond Synthesis
=======================================

1 Method
========

Synthesis gives 97,790 standard cells, and the final layout of run r10
holds 141,275 (141,250 logic cells and 25 tie cells), taps and fill aside.
Its standard-cell area grew from 13,694 um2 to 18,869 um2 with taps, or by
5,175 um2. ``make added-cells`` reads the database of every stage and the
synthesized netlist, and sorts each cell that is not in the netlist by its
instance name, its master, the first stage whose database holds it and its
connections. A repair buffer is put on the bus or module of the register,
port or gate that drives it once the added buffers are passed. A hold
buffer is put on a scan path when it pads a scan input, and else on the
SRAM read data or the port inputs when an SRAM or a port starts its path
within three levels of logic. The check fails on a cell of no class and on
counts that do not balance.

Setup repair at the placement and clock stages names its buffers as slew
repair does (15 and 8 in this run, by the counts of the logs), so they are
counted with slew repair. The placer's buffering weighs timing as well as
slew and load, and its buffers carry one name for both.

2 Breakdown
===========

The table below gives the cells by class. Counts leave taps out, area
includes them.

======================================================  ========  ===========
Class                                                   Cells     Area (um2)
======================================================  ========  ===========
Buffering of timing-driven placement                    33,133    2,499.6
Slew and load repair (repair_design, setup at place)    1,403     137.8
Port buffers                                            532       41.2
Tie cells                                               24        1.0
Clock tree: register tree buffers                       1,098     208.2
Clock tree: SRAM branch and SRAM pin buffers            89        16.8
Clock tree: delay chains at the roots and SRAM gates    80        7.4
Setup repair on global routes: buffers                  1,199     91.9
Setup repair on global routes: rebuilt logic            917       95.2
Hold buffers: scan paths                                3,966     310.6
Hold buffers: SRAM read data                            2,080     171.5
Hold buffers: port inputs                               712       55.1
Hold buffers: other paths                               1,081     83.8
Removed synthesized cells                               -2,829    -232.8
Changed masters of kept cells                           0         1,346.0
Taps and end caps                                       (11,708)  341.4
**Growth over synthesis**                               43,485    5,175.0
======================================================  ========  ===========

The changed masters hold the scan flop swap of the floorplan (16,968 flops,
+1,284.6 um2), 5,940 size changes (+60.9 um2), 16,362 threshold swaps of the
same size (7,417 RVT to LVT, 5,247 LVT to RVT, 3,698 to SLVT) and the 18
SRAM clock gates. The 2,829 removed cells are 1,794 buffers and inverters of
synthesis that the placer dropped and 1,035 gates that setup repair
rebuilt on global routes.

3 Repair Buffers by Net
=======================

The placer's buffers and those of slew repair serve these kinds of net.
The kind is taken from the bus that drives the buffer.

=================================  =======  ===========  ============================
Kind of net                        Cells    Area (um2)   Main drivers
=================================  =======  ===========  ============================
Index write bus                    7,822    668.3        lanes' ``ram_wdata`` (5,603),
                                                         ``u_idx_unpacker.wr_data``
Full-adder outputs                 5,446    264.5        unnamed ``FAx1`` gates
Level select in the lanes          5,210    318.1        ``active_levels`` (3,273),
                                                         ``level_operand``
Lane arithmetic                    4,657    337.3        ``u_sum4.sum``, ``prod_man``
Other unnamed gates                3,428    306.1        ``OR2``, ``AND2``, ``AO32``
Scan enable                        2,398    235.2        port ``scan_en``
Table reload buses                 1,980    211.8        ``reload_data`` (1,571),
                                                         ``reload_en`` (409)
SRAM writes of the buffers         1,549    124.6        ``sram_wdata_odd``, ``_even``
Other registers                    1,177    80.5
Activation broadcast               680      76.1         ``u_act_buffer.act_data``
Other ports                        189      15.2
=================================  =======  ===========  ============================

The activation broadcast and the table reload buses, which cross all eight
lanes, take 2,660 buffers, 7.7% of the repair buffers. The placer gave
each ``act_data`` bit 10.6 buffers and each ``reload_data`` bit 6.1. The
largest share sits on short nets. The adder outputs that the placer
buffered have 1.3 loads each on average, and slew repair alone put 615
buffers on them in run r11, so most of the 5,446 were timing buffers of
the placer (``FAx1`` has no larger size). Each lane's ``ram_wdata`` bit
drives the SRAMs of both halves, 132 um apart, with 5.5 buffers on
average.

4 Hold Buffers
==============

The table below gives the hold buffers by path and by the stage that added
them.

======================  ============  ============  =======
Path                    Clock stage   Routing       Total
======================  ============  ============  =======
Scan paths              1,892         2,074         3,966
SRAM read data          1,525         555           2,080
Port inputs             458           254           712
Other paths             67            1,014         1,081
======================  ============  ============  =======

Of the other paths, 829 buffers end at the lanes' ``active_levels``
registers and 142 at registers of the sequencer.

5 Causes
========

Three causes can be fixed in the layout scripts. The placer keeps its own
buffering, which took 33,133 cells where slew and setup repair alone would
decide, and run r11 turns that off (see the record of run r11, Planned
Repeaters and the Placer's Buffering).
The broadcast buses could get repeaters planned by lane channel ahead of
repair, which run r11 also tried. The ``scan_en`` tree of 2,398 buffers
is built as a data net to the 90 ps slew aim, and a fanout bound on it was
not tried.

Two causes lie outside layout. Synthesis maps the adders to ``FAx1``,
whose outputs the placer buffered 5,446 times, which is a matter of the
synthesis script. Each lane's write data drives the SRAMs of both halves
from one register, and the activation and reload buses reach all lanes
from one register each, so a register stage per half or per lane pair
would take the place of most of their repeaters. That needs an RTL change,
which the freeze defers to a later revision with this record as its
reason.

6 Not Checked
=============

The split between the placer's slew buffers and its timing buffers was not
measured from this layout. Hold buffers are classed by structure within
three levels of logic, not by the timed paths that repair padded.
