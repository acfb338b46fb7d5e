.. ======================================================================
.. c1_signoff.rst    recorded and release sign-off of A0, B0, C0 and C1
.. ======================================================================

==============================================================
Release 1.2: Sign-off of A0, B0, C0 and C1 from an empty build
==============================================================

1 Recorded run
==============

``make -j 4 signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` ran from a
clean checkout of commit ba89aca, with ``build/`` linked to an empty
folder, so that every level was built from the checkout. It started at
15:17 UTC on 2026-12-26 and ended at 18:04 UTC, 2 h 47 min in all.
Make built A0 to GDS (run r16), B0 by its ECO, C0 by its flow (run r22)
and C1 by its ECO on C0 (run r32) in 9 minutes, and then ran the four
sign-offs one after the other, each with six jobs (35 to 38 minutes
each), and the own checks of all four (15 minutes).

The final DEF of each revision equals that of release 1.1's empty-build
``make signoff`` at commit 97a3220 by sha256, and C1's equals run r32's
as built in the working folder:

.. code-block:: text

   93f868531fbe0d51bdc7...  build/flow/final/gemv_slice.def    A0
   87061b80e9ae41b476a2...  build/b0/gemv_slice.def           B0
   ba858241f6d1771da2c4...  build/c0/final/gemv_slice.def     C0
   1bbddf1948ee93ae2375...  build/c1/gemv_slice.def           C1

The GDS files carry the date of their writing, so they are compared by
``make gds-digests`` (``scripts/gds_digest.py``), which zeroes the dates
of the library and of every structure and hashes the rest. Each digest
equals that of the same revision's GDS in the working build folder,
whose A0, B0 and C0 layouts are release 1.1's and whose C1 is run r32:

.. code-block:: text

   94bb0628f3a3ea0a...  build/flow/final/gemv_slice.gds
   7311963d4c1c6e00...  build/b0/gemv_slice.gds
   b9f822dd3ac3d1f8...  build/c0/final/gemv_slice.gds
   faff8bb9584ab0c9...  build/c1/gemv_slice.gds

``make a0-stamps`` printed the same digest for every A0 and B0 stage
stamp as at release 1.0's commit 82ff233 (de925a09ff88245e,
fd4587f05359b9e3, bf8ce20ce5df8839, 7019d2431f279a2c, 91d643f9481b022d,
8597134b781e5d35 and, for B0, 33e2c165a4bf11c5).

The four sign-offs passed:

.. code-block:: text

   SIGNOFF PASS gemv_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS gemv_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gemv_slice_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS gemv_slice_c1: 30 passed; not applicable: antenna, rebuilt, levels, record

The own checks followed and passed on all four:

.. code-block:: text

   own-checks: 6 passed, 0 failed                                     A0
   own-checks: 6 passed, 0 failed                                     B0
   check-feeds: 551 feed points equal to signoff/gemv_slice_c0.toml    C0
   own-checks-c0: passed
   FIGURE latency_cycles 15                                           C1
   scan: 108 spare scan flops, 0 of them in a chain
   scan: 16 passed, 0 failed
   vt_share: pass, SLVT 8.8 % of 139395 standard cells (limit 28 %), fill, decap and tap cells left out
   hold_buffers: pass, 4308 buffers, 288.4 of 19182.8 um2 cell area, 1.50 % (limit under 7 %)
   clock_slew: func  SS  worst   49.1 ps at g_lane[3].u_lane.g_half[0].g_macro[0].u_ram.u_macro.clock_buffer/Y (BUFx8_ASAP7_75t_L), 19478 pins, 0 over 60 ps, wires extracted
   ir_share: pass, worst static drop 1.26 % of the supply (block share at most 1.5 %)
   pin_order: all 673 pins on the edge, layer and place in order of doc/pin_order.csv
   check-pin-order-c1: 674 pins where C0 has them
   grid_equal: pass, 0 differences in the supply shapes
   spare_table: 54 groups, 1350 cells, farthest row point 30.6 um from a group at 2.2 66.7 um, limit 40 um
   own-checks: 9 passed, 0 failed

The run added C1's figures to ``runs/signoff.csv``; those of A0, B0 and
C0 stayed as release 1.1 recorded them.

C1's check of the pin order counted the table's header line with its
pins, so this run printed 674 where the table holds 673 pins. The
comparison itself is of the whole table and stays as it was. The message
has since been corrected to count the pins alone, and on C1's layout
rebuilt from commit bb508a3, which equals run r32's, it prints:

.. code-block:: text

   check-pin-order-c1: 673 pins where C0 has them

C1's figures equal those of the earlier whole sign-off of run r32 at
commit 743dbb5 (the runs record, revision C1 ECO, section 4), all but the
simulation's run time, and its worst setup and hold reports are the same
line for line.

2 Release run
=============

The release run, ``make -j 4 signoff SIGNOFF_ARGS=--release
SIGNOFF_JOBS=6``, ran on the same build folder after the checkout had
moved to commit 431c8e8, which holds the record of C1 in
``runs/signoff.csv``, the release notes and the README's declaration. It
started at 18:07 UTC and ended at 20:42 UTC, 2 h 35 min in all. Make rebuilt
no stage, since no stage's inputs had changed, and the sign-offs began at
once. All four passed with the release bars, every planted fault was
caught, and every figure lay within the record:

.. code-block:: text

   PASS  faults       8 of 8 items passed, 204 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gemv_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gemv_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  faults       2 of 2 items passed, 6 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gemv_slice_c0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       2 of 2 items passed, 146 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gemv_slice_c1: 31 passed; not applicable: antenna, rebuilt, levels

The own checks passed again on all four: 6 of 6 on A0 and on B0, C0's
with its floorplan targets, pin order and feed points, and 9 of 9 on C1.

3 C1 against C0
===============

The table below compares C1 with C0, from the recorded run's sign-off of
each and the own checks.

=================================  ===============  ===============  =========
Figure                             C0 (r22)         C1 (r32)         Change
=================================  ===============  ===============  =========
Die area (um2)                     67,898.5         67,898.5         0
Placed standard cells              137,420          139,395          +1,975
Standard-cell area (um2)           18,993.7         19,182.8         +1.0%
Core utilization after layout      76.5%            76.8%            +0.3 pt
Wire length (um)                   1,159,407        1,164,507        +0.4%
Timed endpoints                    74,770           74,834           +64
Power on the workload, TT (mW)     291.0            291.1            +0.06%
Setup WNS, SS (ps)                 +20.4            +5.6
Hold WNS, FF (ps, 10 ps)           +5.4             +0.6
Static drop, VDD / VSS             1.03% / 1.26%    1.04% / 1.26%
Hold buffers, share of cell area   1.52%            1.50%
SLVT share of cells                8.6%             8.8%
Worst clock-tree pin slew, SS      49.1 ps          49.1 ps
Router violations                  0                0
=================================  ===============  ===============  =========

The placed cells grow by C1's 631 added instances and 1,350 spares, less
the 6 that it removed. Sign-off's frozen check gives 1,927 cells added
and 6 removed. It counts only instances with a connected signal pin, so
it leaves out the 54 TIEHI cells of the spare groups, one in each group,
whose output stays open until a fix uses it. With them it equals the
1,981 that the project's count finds in the DEF (the runs record,
revision C1 ECO, section 6.2).

4 C1's worst paths
==================

The worst setup path, at +5.6 ps (func, SS), is lane 7's new flag: from a
register of the merge stage's leading-one frame, through the full adders
of C0's sum and the compare gates, to ``u_merge.saturated``. The last
seven gates are the patch's (``c1_eco_*``), and SLVT cells carry most of
the path:

.. code-block:: text

   Startpoint: g_lane[7].u_lane.u_merge.lead_frame_1[0]$_DFF_P_
   Endpoint: g_lane[7].u_lane.u_merge.saturated$_DFF_P_
        1    0.9616    0.0108    0.0218    1.2263 ^ c1_eco_g6/Y (AND2x6_ASAP7_75t_SL)
        1    0.9468    0.0105    0.0080    1.2342 v c1_eco_g5/Y (INVx1_ASAP7_75t_SL)
                                           1.2401   data required time
                                          -1.2344   data arrival time
                                           0.0056   slack (MET)

The next, at +19.4 ps, is the same flag from another bit of the frame,
and then C0's worst path, lane 4's read-valid register to a word
register, at +20.3 ps.

The two worst hold paths (FF, with 10 ps of uncertainty) are both links
that the ECO made. At +0.6 ps, the scan link from the result packer's new
``sat_taken`` register into lane 6's accumulator has no cell between the
two flops, and its launch leaf lies 48.3 ps earlier than the capture
leaf below lane 6's clock gate. At +1.4 ps, the new clear pulse of bit 12
crosses from ``ctl_clk`` to ``core_clk`` into the sequencer's
synchronizer through three hold buffers:

.. code-block:: text

   Startpoint: u_result_packer.sat_taken$_SDFF_PP0_
   Endpoint: g_lane[6].u_lane.u_accumulate.sum[29]$_DFF_P_
                       0.0208    0.0004    0.3352 v g_lane[6].u_lane.u_accumulate.sum[29]$_DFF_P_/SI (SDFHx4_ASAP7_75t_SL)
                                           0.3346   data required time
                                          -0.3352   data arrival time
                                           0.0006   slack (MET)

   Startpoint: u_axil_regs.clear_pulse[4]$_SDFF_PP0_
   Endpoint: u_sequencer.pulse_sync[5]$_DFF_P_
        1    0.6433    0.0050    0.0115    0.3656 v hold230849/Y (BUFx2_ASAP7_75t_R)
                                           0.3642   data required time
                                          -0.3656   data arrival time
                                           0.0014   slack (MET)

The next hold paths, at +5.4 ps and more, are C0's scan hops in lane 4's
and lane 3's accumulators.

5 Not Checked
=============

The recorded run planted every fault that is not marked for release:
six of A0's, C0's two and C1's two, and the faults check caught each. A0's
other two run only with ``--release``. B0 has no faults of its own. No test aims a saturated beat at the edge where a core
reset clears bit 12, nor a write of 1 just before a ctl reset (the
verification plan, section 6.4).
