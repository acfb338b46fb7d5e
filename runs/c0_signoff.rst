.. ======================================================================
.. c0_signoff.rst    recorded and release sign-off of A0, B0 and C0
.. ======================================================================

==================================
Run r22: Sign-off of A0, B0 and C0
==================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=6`` ran from a clean
checkout of commit ec9782d, with ``build/`` linked to the build folder of
release 1.0's layouts and of run r22. ``make a0-stamps`` printed the same
digest for every A0 and B0 stage stamp as at release 1.0's commit 82ff233,
and make rebuilt no stage of A0, B0 or C0, only the GDS files, whose rule
goes by date:

.. code-block:: text

   de925a09ff88245e  build/flow/synth/inputs.sha256
   fd4587f05359b9e3  build/flow/floorplan/inputs.sha256
   bf8ce20ce5df8839  build/flow/place/inputs.sha256
   7019d2431f279a2c  build/flow/cts/inputs.sha256
   91d643f9481b022d  build/flow/route/inputs.sha256
   8597134b781e5d35  build/flow/final/inputs.sha256
   33e2c165a4bf11c5  build/b0/inputs.sha256

The three sign-offs passed, one after the other:

.. code-block:: text

   SIGNOFF PASS gemv_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS gemv_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gemv_slice_c0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks followed and passed on all three. A0 and B0 passed 6 of 6
each, as in release 1.0, and B0's supply grid equals A0's. C0 passed its
6, with the floorplan and scan targets, the pin order and the feed points:

.. code-block:: text

   vt_share: pass, SLVT 8.6 % of 137420 standard cells (limit 28 %), fill, decap and tap cells left out
   hold_buffers: pass, 4308 buffers, 288.3 of 18993.7 um2 cell area, 1.52 % (limit under 7 %)
   clock_slew: func  SS  worst   49.1 ps at g_lane[3].u_lane.g_half[0].g_macro[0].u_ram.u_macro.clock_buffer/Y (BUFx8_ASAP7_75t_L), 19462 pins, 0 over 60 ps, wires extracted
   ir_share: pass, worst static drop 1.26 % of the supply (block share at most 1.5 %)
   PASS  utilization at the floorplan 70.0%, target 68% within 3.0
   pin_order: all 673 pins on the edge, layer and place in order of doc/pin_order.csv
   check-feeds: 551 feed points equal to signoff/gemv_slice_c0.toml

The whole run took 115 minutes on six jobs.

A0's and B0's figures equal those that release 1.0 recorded, and the run
added C0's to ``runs/signoff.csv``. An earlier whole sign-off of run r20,
C0 before the scan order by clock leaf, passed every check but the record,
which it had no row for.

The release run, ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=6``
from a clean checkout of commit dabcf9d, which holds the record, passed
too. ``make a0-stamps`` printed the digests above again, and make rebuilt
only the GDS files:

.. code-block:: text

   PASS  faults       8 of 8 items passed, 220 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gemv_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gemv_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  faults       2 of 2 items passed, 10 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gemv_slice_c0: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The own checks passed again on all three, 6 of 6 on A0 and on B0, and on
C0 its 6 with the floorplan targets, pin order and feed points. The whole
release run took 121 minutes on six jobs.

2 C0 against A0
===============

The table below compares C0 with A0. The figures come from the sign-off
of each, but the utilization and the overflow, which come from the flow's
final and route reports.

===============================  ===============  ===============  =========
Figure                           A0 (r16)         C0 (r22)         Change
===============================  ===============  ===============  =========
Die area (um2)                   73,044.6         67,898.5         -7.0%
Core area (um2)                  70,683.8         65,621.7         -7.2%
Core utilization after layout    69.9%            76.5%            +6.6 pt
Synthesized standard cells       97,790           99,103           +1.3%
Placed standard cells            132,942          137,420          +3.4%
Standard-cell area (um2)         18,141.8         18,993.7         +4.7%
Wire length (um)                 1,103,910        1,159,407        +5.0%
Power on the workload, TT (mW)   285.9            291.0            +1.8%
Setup WNS, SS (ps)               +7.9             +20.4
Hold WNS, FF (ps)                +8.3 (5 ps)      +5.4 (10 ps)
Static drop, worse rail          1.38% (VDD)      1.26% (VSS)
Global route overflow            0                0
Router violations                0                0
===============================  ===============  ===============  =========

C0 holds 4.7% more cell area than A0 on a core 7.2% smaller. Its
synthesis with B0's constraints, the 90 ps transition limit and the
10 ps of hold uncertainty add cells, and the delay cells and the scan
order by leaf take hold cells away (the runs record, cells added in C0).
Its wires are 5% longer. Its drop is lower than A0's, though its power is
1.8% higher on a smaller grid. In both, the worst point lies at an input
buffer of the north port, on VDD in A0 (9.66 mV) and on VSS in C0
(8.80 mV), where C0's VDD drops 7.23 mV at most. Why C0's VDD drop is
lower was not analyzed.

C0's worst paths are taken from the report of the release run at commit
dabcf9d, whose ``report.json`` is marked as a release run and holds the
sha256 of run r22's final DEF (ba858241f6d1771d...). The worst setup path,
at +20.4 ps (func, SS), runs within lane 4 from its read-valid register to
a word register. It passes three hold buffers, which add 177 ps to its
arrival:

.. code-block:: text

   Startpoint: g_lane[4].u_lane.read_valid_1$_DFF_P_
   Endpoint: g_lane[4].u_lane.word[55]$_DFF_P_
   Path Group: core_clk
        1    1.0536    0.0284    0.0622    1.0791 v hold221243/Y (HB2xp67_ASAP7_75t_R)
        1    0.5920    0.0213    0.0585    1.1376 v hold229451/Y (HB2xp67_ASAP7_75t_R)
        1    0.6376    0.0220    0.0563    1.1939 v hold228246/Y (HB2xp67_ASAP7_75t_R)
                                           1.2144   data required time
                                          -1.1939   data arrival time
                                           0.0204   slack (MET)

The next four are activation port inputs (``s_act_tdata[87]``, ``[62]``,
``[107]`` and ``[122]``) at +22.8 to +24.4 ps, the paths that were A0's
worst (``s_act_tdata[66]`` at +7.9 ps in run r16).

The worst hold path, at +5.4 ps (FF, with 10 ps of uncertainty), is a scan
hop in lane 4's accumulator, below lane 4's clock gate. It is the worst in
shift mode too, and the next four in func mode are scan hops within the
lanes as well, at +5.9 to +6.2 ps:

.. code-block:: text

   Startpoint: g_lane[4].u_lane.u_accumulate.sum[24]$_DFF_P_
   Endpoint: g_lane[4].u_lane.u_accumulate.lead_exp_1[0]$_DFF_P_
   Path Type: min
                       0.0108    0.0002    0.3196 v g_lane[4].u_lane.u_accumulate.lead_exp_1[0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                                 0.0100    0.3479   clock uncertainty
                                -0.0420    0.3059   clock reconvergence pessimism
                                           0.0054   slack (MET)

Sign-off read ctl_clk's mean register arrival 4.0 ps after core_clk's at
SS, and 6.8 and 14.8 ps ahead of it at TT and FF:

.. code-block:: text

   clock_arrival_core_clk_func_SS_ns 0.5464    clock_arrival_ctl_clk_func_SS_ns 0.5504
   clock_arrival_core_clk_func_TT_ns 0.4043    clock_arrival_ctl_clk_func_TT_ns 0.3976
   clock_arrival_core_clk_func_FF_ns 0.3220    clock_arrival_ctl_clk_func_FF_ns 0.3072

3 Not Checked
=============

The recorded run planted A0's six faults that are not marked for release,
and the release run all eight of A0's and C0's two, which the faults
check caught. B0 has no faults of its own, since its checks are A0's.
