.. ======================================================================
.. c1_eco.rst    revision C1 by a functional ECO on C0 (r23 to r31)
.. ======================================================================

==========================================
Runs r23 to r31: Revision C1 by ECO on C0
==========================================

1 Cause
=======

Revision C1 adds the sticky ``SATURATED`` bit (STATUS bit 12, the
specification's section 4.5) to C0's routed database by an ECO, with spare
cell groups for later metal fixes. ``make c1`` synthesizes the patched RTL
with C0's settings, compares it with C0's routed netlist
(``eco/c1_patch.py``), and runs ``eco/c1.tcl`` on C0's final database. The
patch of every run below had 16 new flops and one changed register
(``u_axil_regs.s_axil_rdata[12]``).

2 Runs
======

The table below gives the ECO's own figures at the end of each run, setup
at SS and hold at FF with 10 ps of uncertainty.

=====  =======  ======  ==========  ===========  ===================  ============================
Run    Setup    Hold    Added       Spares       Farthest row from a  Change
       (ps)     (ps)    instances                group (um)
=====  =======  ======  ==========  ===========  ===================  ============================
r23    -36.0    +5.4    n/a         43 x 25      41.5                 first run
r24    +0.1     +5.4    439         43 x 25      41.5                 SLVT twins, area trade 20
r25    +9.0     +5.4    89          54 x 30      n/a                  flops at their D drivers,
                                                                      spares around grid points,
                                                                      rare nets never matched
r26    +9.6     +5.4    88          54 x 25      30.6                 group of 25 cells
r27    -3.0     +5.4    n/a         54 x 25      30.6                 matches proved, names as
                                                                      the layout writes them,
                                                                      ports through their buffers
r28    -3.6     +5.4    695         54 x 25      30.6                 latest clock leaf in reach
r29    -1.8     +5.4    611         54 x 25      30.6                 one-gate resubstitution
r30    +1.9     +5.4    765         54 x 25      30.6                 cones split on their latest
                                                                      leaf (not kept)
r31    -1.8     +5.4    611         54 x 25      30.6                 r29 again
r32    -3.4     +3.4    631         54 x 25      30.6                 nearest leaf of the whole
                                                                      tree, C1's layout
=====  =======  ======  ==========  ===========  ===================  ============================

Run r23's worst path ran from lane 2's far-path adder through seven copied
gates to the lane's new flag register, which stood 22 um from the last of
them:

.. code-block:: text

   _181823_/Y (INVx1_ASAP7_75t_R)          1096.5 ^
   c1_eco_g10/Y (OR2x2_ASAP7_75t_L)        1125.9 ^
   ...
   c1_eco_g0/Y (AO32x1_ASAP7_75t_L)        1270.4 v   3.6 fF, 41.2 ps slew
   g_lane[2].u_lane.u_merge.saturated/D    1271.5 v
   slack (VIOLATED)                          -36.0

The net ``_181823_`` is C0's, matched as the saturation test, and the gates
after it are the new synthesis's. The setup repair made no change in four
rounds, since its area trade refused every step. Run r24 gave the copied
gates on the short paths their SLVT twins and set the trade to 20, which
reached +0.1 ps but added 376 repair buffers, most of them HB1xp67 cells.

Run r25 started each new flop at its D driver instead of the mean of all
its pins, which had pulled the flag registers toward the packer and
``sat_taken`` 64 um west toward the core reset's stage 3. It also changed
the netlist comparison after a run of the ECO script had shown
``u_axil_regs.clear_pulse[4]``'s D input on ``scan_en``: its function, a
write of STATUS with bit 12 set, was 0 in all 3,072 random values, as is
the held ``scan_en``. A net that is 0 or 1 fewer than 32 times is no
longer matched, and its gates are copied (43 gates in place of 34). Run
r23's and r24's layouts carried that fault and were not signed off. Run
r26 shrank the spare group from 30 to 25 cells, which brings the spares
from 1.18% to 0.98% of C0's logic cells.

Run r26 closed lane 2's path as below, but on matches that section 4
shows to be wrong in four lanes, so its timing does not stand:

.. code-block:: text

   _181823_/Y (INVx1_ASAP7_75t_R)          1096.7 ^
   c1_eco_g10/Y (OR2x2_ASAP7_75t_SL)       1120.5 ^
   ...
   c1_eco_g0/Y (AO32x1_ASAP7_75t_SL)       1227.4 v   0.8 fF, 16.4 ps slew
   slack (MET)                                +9.6

Scripts that stopped before routing: the spare placement first read the
rows as one per level, though C0's rows are cut around the macros, and
placed 101 cells outside them with 865 overlaps (``check_placement``).
Before that, spare cells whose ``dont_touch`` was set ahead of their tie
connections could not be connected.

3 Changes of run r26
====================

The table below gives run r26's changes against C0 by class
(``make build/c1/counts.rpt``). The budget is 0.5% of C0's 137,395 logic
cells (687).

==========================  =====
Class                       Count
==========================  =====
Patch flops                 16
Patch gates                 43
Patch inverters             11
Hold buffers                4
Repair buffers              14
Added, in all               88
Resized                     0
Removed                     7
Start cells moved           0
Spares, apart               1,350
==========================  =====

The 88 added cells are 0.064% of C0's logic cells. The removed cells are
the two gates of ``s_axil_rdata[12]``'s old D cone, three hold buffers
and two repair buffers of the scan links that new flops now split. The
table of the spare groups is ``c1_spares.csv``, written by
``eco/spare_table.py`` from run r26's DEF. Every one of the 54 grid points
took a group, and the farthest row point, in the west strip at
(2.2, 66.7) um, lies 30.6 um from one.

4 Proved matches (runs r27 to r31)
==================================

A whole sign-off of run r26 (``signoff run signoff/gemv_slice_c1.toml``,
not a recorded run) failed its equivalence check:

.. code-block:: text

   fail registers: 4 of 17008 registers' next states differ from the
   synthesised netlist: g_lane[0].u_lane.u_merge.saturated,
   g_lane[1].u_lane.u_merge.saturated, g_lane[6].u_lane.u_merge.saturated,
   g_lane[7].u_lane.u_merge.saturated

In those lanes a net of C0 had the same values as a net of the new
synthesis in all 3,072 random patterns and differed in others, as the
saturation test of a wide sum can. The same run failed the parasitics
check on 68 nets, because the new flops were named with bare brackets
while the layout writes them escaped, and the port buffer check on nine
ports, whose nets the patch had joined ahead of their input buffers.

From run r27 on, ``eco/c1_patch.py`` proves every match that the patch
uses, with a miter of the two cones over the shared registers and ports
and a SAT proof. The first round proved 53 matches and barred 4, and the
patch was made again until, in the sixth round, every match in use was
proved. 14 matches were barred in all, and the patch grew from 43 to 79
gates. The proved cones are deeper: run r27 missed setup by 3.0 ps on lane
7's flag, after seven copied gates behind C0's saturation net.

Run r28 hung each flag register on the latest of its siblings' leaves
within 30 um, which gave nothing: the leaves' arrivals lie within 12 ps
of each other and the path's common clock pessimism already takes most of
it. Run r29 builds a flag as one gate on two of C0's nets where such a
pair exists and is proved, which held for lane 2 (an AND of two nets 22
levels deep), and tried and refuted five pairs each for lanes 0, 6 and 7.
Run r30 also split lane 7's cone on its latest leaf, with both cofactors
mapped for delay. The flow read +1.9 ps, but the repair added 659 buffers,
0.557% of C0's logic cells, over the budget, so the split was not kept.
Run r31 repeated r29. Its whole sign-off passed every check but the
record, which needs the recorded run: setup +7.0 ps, hold +4.4 ps, 291.1
mW, and equivalence, gate-level simulation, frozen, DRC and LVS passed.
Its own checks then failed twice. ``u_sequencer.errors[4]`` hung on a leaf
whose driver stood far off, and its clock pin read 65.5 ps at SS against
the 60 ps limit, since the flop could only take the leaves of eight
registers of its own module. The scan check counted the 108 spare scan
flops, which no chain holds, as missing from the chains. Run r32 takes the
nearest leaf of the whole tree that clocks a flop's siblings (the worst
clock pin is then C0's, 49.1 ps), and the scan check counts the spares
apart and fails if a chain holds one. Run r32 is C1's layout. Sign-off's
timing of it (``--only slack,electrical,equiv,frozen``) passed with setup
+5.6 ps and hold +0.6 ps, the hold on a scan link that the ECO made:

.. code-block:: text

   hold/func/FF   pass 0.000569 ns, u_result_packer.sat_taken$_SDFF_PP0_/QN
                  to g_lane[6].u_lane.u_accumulate.sum[29]$_DFF_P_/SI
   hold/func/SS   pass 0.010168 ns, m_res_tready to
                  u_result_packer.sat_taken$_SDFF_PP0_/D

The ECO aims 3 ps past the 10 ps uncertainty in its own timing, which read
this link at +3.4 ps, so sign-off's extraction reads such a link about
3 ps worse than the flow's.

A recorded ``make -j 4 signoff`` from a clean checkout with an empty build
folder was started on run r32's commit and stopped during A0's sign-off,
because its C1 DEF differed from r32's (sha256 ``92c8f61c...`` against
``1bbddf19...``) while A0's, B0's and C0's equalled release 1.1's
(``93f86853...``, ``87061b80...``, ``ba858241...``). The two-net search
had walked its candidates in the order of a Python set, which changes
from one run to the next, and the resubstituted gate of lane 2 took its
two nets on swapped pins. The search now walks them in sorted order. Two
runs of the patch under different hash seeds then wrote the same patch,
and the ECO at that commit wrote r32's DEF byte for byte (sha256
``1bbddf19...``), in the working build and in a clean clone with an empty
build folder (``make c1``, which built C0 again to ``ba858241...``).

A whole sign-off of run r32 at commit 743dbb5 then passed 30 checks and
failed only ``record``, since ``runs/signoff.csv`` holds no row of C1 yet:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  faults       2 of 2 items passed
   ERROR record       0 of 1 items passed
   figures: setup_slack_ns=0.005644 hold_slack_ns=0.000569 power_mw=291.14
            die_area_um2=67898 synth_cells=96651

Its drop was 1.04% on VDD and 1.26% on VSS. The own checks of C1 passed,
all nine (``make own-checks-c1``).

Sign-off's timing of run r29, the same layout, read setup +7.0 ps and hold
+4.4 ps (``--only slack,equiv``), and its equivalence check passed.

5 Changes of run r32
====================

The table below gives run r32's changes against C0 by class.

==========================  =====
Class                       Count
==========================  =====
Patch flops                 16
Patch gates                 66
Patch inverters             13
Hold buffers                3
Repair buffers              533
Added, in all               631
Resized                     0
Removed                     6
Start cells moved           0
Spares, apart               1,350
==========================  =====

The 631 added cells are 0.459% of C0's 137,395 logic cells, against the
budget of 0.5% (687). Most are HB1xp67 and BUFx2 cells in SLVT that the
setup repair added around lane 7's and lane 0's flag paths for the last
few ps. The removed cells are the two gates of ``s_axil_rdata[12]``'s old
D cone and four hold and repair buffers of scan links that new flops now
split.

6 Corrections
=============

The figures of this section come from a rebuild of commit bb508a3 by
``make c1`` on the build machine. Its DEF equals run r32's by sha256
(``1bbddf19...``), so they are run r32's figures. Timing is OpenROAD's at
SS on the ECO's own extraction with C1's functional constraints, which
gives the ECO's own worst slacks again (+11.2 ps on C0 and -3.4 ps on C1,
against +11.3 and -3.4 ps in its log). Sign-off extracts afresh and reads
C1's worst path at +5.6 ps.

6.1 Repair buffers
------------------

Of the 533 repair buffers, 518 split nets for setup and 15 mend
transition. They stand around the flag paths of lanes 7 and 0, as section
5 says. None stands in lane 6's flag cone or among its merge-stage cells.
All but 12 of the setup buffers split a net in the fan-in of lane 7's or
lane 0's new flag and drive C0's other loads of that net. The nets are the
outputs of the merge stage's registers (``lead_frame_1``, ``addend_1``,
``near_1``, ``marker_top_1``, ``limit_1``) and of the far-path adder and
compare gates behind them. The table below gives the buffers by group,
with the box that holds them.

====================  =====  ===============  ==============  ====  =================================
Group                 Count  x (um)           y (um)          Nets  Load pins behind the buffers
====================  =====  ===============  ==============  ====  =================================
Lane 7's flag cone    288    274.5 to 287.9   38.6 to 67.5    185   421 on C0 gates, 66 scan inputs,
                                                                    43 on patch gates
Lane 0's flag cone    218    276.5 to 292.7   73.7 to 100.2   142   324 on C0 gates, 62 scan inputs,
                                                                    3 on hold buffers, 2 on patch
                                                                    gates
Other setup buffers   12     74.2 to 287.4    40.2 to 124.5   10    13 on C0 gates, 3 scan inputs
Transition buffers    15     190.0 to 293.4   10.8 to 170.1   11    20 on patch gates, 5 scan inputs
====================  =====  ===============  ==============  ====  =================================

The cells are 400 HB1xp67, 67 BUFx3, 21 BUFx6f, 19 BUFx2, 13 INVxp33, 6
BUFx5 and 7 INVx1 and INVx2, and 511 of them are SLVT. Section 5's
"HB1xp67 and BUFx2" should read HB1xp67 and BUFx3.

The table below follows the worst setup slack at SS through the ECO's
rounds, from its log (``c1.log`` and ``eco.rpt``). Estimates are the
repair's own before the round is routed.

==========================================  ========  ===========================================
Point of the ECO                            WNS (ps)  Change
==========================================  ========  ===========================================
C0 on C1's constraints                      +11.3     none, worst at lane 0's SRAM write data
Patch routed                                -54.7     95 patch cells
Round 1, after transition repair and SLVT   -16.8     15 buffers, 1 cell resized, 8 of lane 7's
                                                      gates to SLVT
Round 1, setup repair (estimate)            -0.5      455 buffers, 3 cells resized
Round 1, routed                             -2.9
Round 2, setup repair (estimate)            -2.8      63 buffers, 10 cells resized
Round 2, routed                             -3.3
Round 3, routed                             -3.4      3 of lane 0's gates to SLVT
Round 4, routed                             -3.4      none
Run r32, sign-off of the recorded run       +5.6      fresh extraction
==========================================  ========  ===========================================

In every round the setup repair counted one failing end, lane 7's flag.
The 455 buffers and 3 resized cells of round 1 bought 16.3 ps on its
estimate, and the 63 buffers and 10 resized cells of round 2 bought 0.07
ps, which the route then lost, so "the last few ps" of section 5 fits
round 2 alone. Of the setup buffers in the two cones, round 1 placed 254
in lane 7's and 189 in lane 0's, and round 2 placed 34 and 29, although
the log never names lane 0's flag. Lane 0's copied gates took their SLVT
twins in round 3, so that flag then lay under the 5 ps margin. It ends at
+20.1 ps. Why the setup repair worked on lane 0's cone is not shown in the
log and is not known.

The taps did not load critical nets of C0, and the repair mended no path
of C0. In C0 the 52 nets that lanes 0 and 7 tap had 22.8 to 167.5 ps of
setup slack, and the 327 nets that the repair split had 22.8 ps and more,
against C0's worst of +11.2 ps. The flags are the late paths. Lane 7's
flag leaves C0's logic at ``_169336_/Y`` at 1,107 ps and takes 136 ps more
in eight copied gates, against a required time of 1,240 ps. Lane 0's flag
leaves at ``_186801_/Y`` at 1,128 ps, four copied gates before its
register. To speed the flags, the repair hung C0's own loads of the shared
nets behind buffers, so C0's result paths through those nets lost slack.
The table below gives the worst of them with the new flags.

==================================  =======  =======  ======
End                                 C0 (ps)  C1 (ps)  Change
==================================  =======  =======  ======
Lane 0, ``u_merge.result[10]``      +43.7    +18.9    -24.9
Lane 0, ``u_merge.result[3]``       +42.9    +27.3    -15.6
Lane 7, ``u_merge.result[3]``       +27.5    +11.9    -15.6
Lane 7, ``u_merge.result[9]``       +33.8    +18.6    -15.2
Lane 7, ``u_merge.result[8]``       +28.8    +14.6    -14.2
Worst merge-stage end, lane 0       +22.8    +18.9    -3.9
Worst merge-stage end, lane 7       +26.7    +11.9    -14.8
Lane 7's new flag                   n/a      -3.4
Lane 0's new flag                   n/a      +20.1
==================================  =======  =======  ======

In C1 the path to lane 7's ``result[3]`` runs through ``rebuffer230742``
(HB1xp67, 30.7 ps), ``rebuffer230895`` and ``rebuffer230840``, and that to
lane 0's ``result[10]`` through ``rebuffer230841`` and ``rebuffer230842``.
Each of them splits a net that a flag taps. Of the 154 merge-stage ends
of each lane, 12 in lane 0 and 9 in lane 7 lose more than 1 ps. The
timing does not separate the taps' own load from the buffers' delay.

The rest of this section is reasoning and was not run. Buffered copies of
the tapped nets would have left C0's loads as they were, but they put a
buffer on flag paths that were 55 ps short, so repair would have needed
more, not less. The cost comes from the flag's depth behind the merge
stage's deepest nets. A flag at most one gate behind C0's nets, as in
lanes 1 to 6, which got no setup buffer, arrives about as late as C0's own
result paths, which kept 22.8 ps and more. For lanes 0 and 7 no single net
was proved and five pairs each were refuted (section 4), so that form
needs other candidates from later in C0's cone, such as the select that
loads 7BFF into the result registers, if one net of C0 carries it. A flag
taken a cycle later from the registered result is not the same function,
since 7BFF (65,504) is also an ordinary result, and it would move bit 12 a
cycle against the specification, section 9.5.

6.2 Frozen cell count
---------------------

Sign-off's frozen check, run alone on this build (``signoff run
signoff/gemv_slice_c1.toml --only frozen``), passed its 7 items with
``cells_added`` 1,927, ``cells_removed`` 6, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 2,377. The check counts only
instances with a connected signal pin. The 54 TIEHI cells of the spare
groups, one in each group (``c1_spare_<group>_25``), have no net at all,
since their output stays open until a fix uses it, so the check leaves
them out. ``eco/count.py`` counts every component of the DEF but fill and
finds 631 added and 1,350 spares. Both counts are right by their own rule,
and 1,927 and 54 make 1,981. The sign-off record of release 1.2, section
3, now gives the reason.

6.3 Pin-order message
---------------------

``make check-pin-order-c1`` compares C1's pin table with C0's from the
header line on, and counted that line with the pins, so the recorded run
printed 674 pins. The message now counts the pins alone, and the
comparison is unchanged. On this build it prints:

.. code-block:: text

   pin_order: all 673 pins on the edge, layer and place in order of doc/pin_order.csv
   check-pin-order-c1: 673 pins where C0 has them

6.4 Synthesized cells
---------------------

C1's synthesis of the patched RTL gives 96,651 standard cells, 2,452
fewer than C0's 99,103, although the patch only adds logic. Both runs use
the same script, 8 threads, the same SS Liberty and the same constraints,
B0's functional file with the common one, by the run records' digests.
Only the six patched RTL files differ. The table below compares the two
runs.

===================================  ===========  ===========  =========
Figure                               C0           C1           Change
===================================  ===========  ===========  =========
Standard cells                       99,103       96,651       -2,452
Registers                            16,974       16,990       +16
Area with the macros (um2)           44,073.3     43,887.6     -185.8
LVT cells                            40,018       36,817       -3,201
RVT cells                            59,085       59,834       +749
Inverters                            18,079       17,063       -1,016
Worst slack, ideal clocks            -146.3 ps    -181.3 ps    -35.0 ps
Total negative slack                 -84.4 ns     -132.7 ns    -48.3 ns
===================================  ===========  ===========  =========

Up to the adder stage, the stage netlists that synthesis writes differ by
12 to 89 nodes, about what the new logic adds. They part at mapping (242
nodes fewer in C1) and sizing (4,621 fewer). The report counts cells by
type alone, since the netlist is flat. Counted instead by the module of
the nearest register that each gate feeds, the loss spreads over modules
that the patch does not touch, as the table below shows.

===================================  ======  ======  ======
Module (instances)                   C0      C1      Change
===================================  ======  ======  ======
``u_merge`` (8, patched)             19,291  17,826  -1,465
``u_sum4`` (8)                       16,902  16,552  -350
``u_mul`` (32)                       17,173  16,887  -286
``u_result_packer`` (patched)        1,617   1,476   -141
``u_accumulate`` (8)                 13,534  13,402  -132
``lane``, its own logic (8)          21,473  21,360  -113
``u_act_buffer``                     1,875   1,930   +55
``u_sequencer`` (patched)            580     595     +15
``u_axil_regs`` (patched)            308     311     +3
Rest                                 6,394   6,356   -38
===================================  ======  ======  ======

Every lane's merge stage loses 106 to 278 cells, and C1's worst estimated
paths move to lane 5's accumulator, which the patch leaves as it is. So
the difference arises in synthesis's timing-driven mapping and sizing and
not in the RTL. Why those steps map the patched design smaller, with
fewer LVT cells and worse slack, is not known.
