.. ======================================================================
.. r11_planned_repeaters.rst    placer's buffering and planned repeaters
.. ======================================================================

=====================================================
Run r11: Planned Repeaters and the Placer's Buffering
=====================================================

1 Cause
=======

The layout of run r10 adds 46,314 cells to the 97,790 of synthesis (see
the record of run r10, Cells Added Beyond Synthesis). Timing-driven global
placement keeps buffers of its own, which took 33,133 of them, and it
dropped 1,794 buffers and inverters of synthesis. The activation broadcast
and the table reload buses, which cross all eight lanes, carried 2,660
repair buffers, 10.6 per ``act_data`` bit and 6.1 per ``reload_data`` bit.
Slew repair found little left to do after the placer, 1,486 buffers on
1,458 nets, and setup repair at placement started from:

.. code-block:: text

   before setup repair: WNS -99.5 ps, TNS -5792.8 ps

2 Fix
=====

The placement stage now runs timing-driven global placement with
``-keep_resize_below_overflow 0`` (``PLACE_KEEP_RESIZE`` in the placement
settings), so that the placer leaves the netlist alone and
``repair_design`` and the setup repairs decide the buffers. Slew repair now
inserts 15,231 buffers on 9,379 nets, and setup repair starts further back:

.. code-block:: text

   before setup repair: WNS -243.4 ps, TNS -98983.5 ps

Placement then ended at +24.9 ps of setup slack, where run r10 ended at
+14.0 ps. The layout through routing holds 8,511 fewer standard cells and
388 um2 less cell area, with more setup and hold slack on the flow's
extracted wires. Hold repair added 2,150 more buffers than in run r10 at
this seed, and the hold buffers' share of cell area rose from 3.35% to
4.38%, within the 7% limit. The fix is kept.

3 Planned Repeaters
===================

A second trial kept the fix above and added repeaters to the broadcast
buses ahead of repair. After the first global placement, the loads of each
``act_data`` and ``reload_data`` bit were cut into groups no wider than
60 um along x, and each group got a ``BUFx4`` at its middle. The lanes'
``act_operand`` registers sit close to the activation buffer after that
placement, so no ``act_data`` bit had two groups, and the 496 repeaters
went to the reload bus alone:

.. code-block:: text

   planned repeaters: 496 on 320 bits of u_act_buffer.act_data u_table_store.reload_data

Slew repair then inserted 14,829 buffers instead of 15,231, so placement
held 83 more buffers in all. Through routing the reload buses carried 1,332
buffers against 1,191 without the repeaters, and the activation broadcast
351 against 295. After legalization and the second slew repair, 6 ends of
lane 5's four-input sum were left at up to -66.9 ps, and routed setup fell
to +5.4 ps, below both run r10 and the fix alone. The trial was not kept.
Its lower cell count (122,643) comes from the clock stage, whose setup
repair sized cells only, where with the fix alone it also inserted 10,456
buffers.

4 Figures
=========

The table below compares run r10, the kept fix (r11) and the trial with
planned repeaters, all with placement seed 1. Setup is read at the slow
corner. Hold at placement uses ideal clocks at the slow corner, and from
the clock stage on it is the worse of the slow and the fast corner.
Counts are logic cells without taps and ties, and area includes taps.

===========================================  =============  =============  =============
Figure                                       r10            r11            Repeaters
===========================================  =============  =============  =============
Placement: standard cells                    132,498        113,669        113,752
Placement: placer and slew repair buffers    35,971         15,251         15,334
Placement: cell area (um2)                   18,050.9       17,193.2       17,194.7
Placement: setup WNS (ps)                    +14.0          +24.9          -66.9
Placement: setup TNS (ps)                    0              0              -364.3
Placement: hold WNS (ps)                     +27.4          +25.7          +27.5
Placement: overflow                          0              0              0
Clock stage: standard cells                  137,808        128,733        119,009
Clock stage: setup repair buffers            8              10,456         0
Clock stage: hold buffers inserted           4,007          6,399          4,101
Clock stage: setup WNS (ps)                  +12.8          +8.5           +8.1
Clock stage: hold WNS (ps)                   +7.1           +7.3           +7.4
Global route: overflow                       0              0              0
Global route: setup, hold WNS (ps)           -31.5, -6.4    -27.5, -0.7    -12.8, -1.0
Global route repaired: setup, hold (ps)      +13.3, +10.2   +12.4, +9.0    +6.2, +9.4
Routed: setup WNS (ps)                       +8.1           +14.6          +5.4
Routed: hold WNS (ps)                        +5.1           +9.7           +10.0
Routed: standard cells                       141,250        132,739        122,643
Routed: cell area (um2)                      18,869.4       18,481.2       18,117.1
Routed: slew repair buffers                  34,536         12,671         15,291
Routed: setup repair cells                   2,116          10,883         1,254
Routed: hold buffers                         7,839          9,989          7,982
===========================================  =============  =============  =============

The final stage of r11 gives these figures beside those of run r10.

====================================  ==========  ==========
Figure                                r10         r11
====================================  ==========  ==========
Hold WNS at 10 ps, FF (ps)            +0.1        +4.7
Nets over 90 ps                       3           9
Nets over 120 ps                      0           0
SLVT share of cells (%)               5.5         6.8
Hold buffer share of area (%)         3.35        4.38
Clock pin slew, SS (ps)               49.9        50.2
SRAM clock lead, FF (ps)              51.6        48.6
ctl_clk minus core_clk, SS (ps)       +6.0        +11.2
ctl_clk minus core_clk, FF (ps)       -17.4       -16.0
====================================  ==========  ==========

5 Seeds
=======

Repair after the clock tree varies much from one placement to the next,
so r10's settings and the fix were each run with placement seeds 1, 2 and
3 through routing. The table below gives the routed figures. Cells here
include the 25 tie cells, and area leaves taps out.

===================================  ==========================  ==========================
Figure                               r10's settings, seeds 1-3   Fix, seeds 1-3
===================================  ==========================  ==========================
Standard cells                       141,275 142,374 140,839     132,764 122,043 129,621
Cell area (um2)                      18,528 18,562 18,362        18,140 17,863 17,787
Placement setup WNS (ps)             +14.0 -28.5 +12.9           +24.9 +28.8 +23.3
Clock stage setup repair buffers     8 7 6,019                   10,456 0 11,308
Routed setup WNS (ps)                +8.1 +15.4 +17.1            +14.6 +20.2 +16.7
Routed hold WNS (ps)                 +5.1 +9.3 +9.3              +9.7 +8.2 +7.2
===================================  ==========================  ==========================

The fix took 8,500 to 20,300 cells off against r10's settings at the same
seed, 13,400 on average, and 550 um2 of area on average, and it met
setup at placement with every seed. The clock stage's setup repair inserts
6,000 to 11,000 buffers on some placements, with either setting, and
accounts for most of the spread.

6 Sign-off Slack
================

Sign-off's slack and electrical checks were run on the final layout of r11
(``--only slack,electrical``) and passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 589 s
   PASS  slack        36 of 36 items passed, 590 s
   setup/func/SS | 0.013752 ns (at least 0), s_act_tdata[66] to u_act_buffer.port_data[66]$_DFF_P_/D
   hold/func/FF  | 0.009141 ns (at least 0), g_lane[6].u_lane.u_merge.marker_top_1[4]$_DFF_P_/QN to g_lane[6].u_lane.u_merge.marker_top_1[5]$_DFF_P_/SI
   slew/func/SS  | 0 pins over; worst load_slew134825/A 0.1102 ns (at most 0.12)

The table below sets these beside the whole sign-off of run r10.

==============================  ==========  ==========
Figure                          r10         r11
==============================  ==========  ==========
Setup slack, func, SS (ps)      +14.8       +13.8
Hold slack, FF (ps)             +6.0        +9.1
Worst data slew, SS (ps)        104         110.2
==============================  ==========  ==========

By sign-off's reading the fix loses 1.0 ps of setup, on an input port path,
where the flow's own extraction gains 6.5 ps, and it gains 3.1 ps of hold.
With r10's settings alone the routed setup slack moved by 9 ps between
seeds, so the loss lies within the spread of placement, and the fix is kept
on that ground. ``PLACE_KEEP_RESIZE = 1`` restores the placement of r10.
The flow counts nine nets over 90 ps against three in r10, which matters if
revision B0 tightens the slew limit to 90 ps.

7 Own Checks
============

The project's own checks on the final layout of r11 passed, and ``make
lec_final`` proved the routed netlist equal to the RTL with scan held off:

.. code-block:: text

   vt_share: pass, SLVT 6.8 % of 132764 standard cells (limit 28 %), fill, decap and tap cells left out
   hold_buffers: pass, 9989 buffers, 794.3 of 18139.8 um2 cell area, 4.38 % (limit under 7 %)
   clock_slew: func  SS  worst   50.2 ps at u_table_store.g_macro[0].u_sram.u_macro.clock_buffer/Y (BUFx8_ASAP7_75t_L), 19656 pins, 0 over 60 ps, wires extracted
   scan: 16 passed, 0 failed

8 Not Checked
=============

The layout of r11 has had no whole sign-off. Its clocks, crossings, power,
drop, DRC and LVS were not checked by sign-off, and the IR share and the
latency check were not run on it. Seeds 2 and 3 were taken through routing,
not the final stage, and the trial with planned repeaters through routing
only. The clock stage's buffering for setup was left as it is, since that
stage is not changed here.
