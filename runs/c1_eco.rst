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
