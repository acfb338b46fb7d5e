.. ======================================================================
.. r10_ctl_balance.rst    ctl_clk balanced again on routed wires
.. ======================================================================

======================================
Run r10: ctl_clk Balance After Routing
======================================

1 Cause
=======

The specification balances ctl_clk to the mean insertion delay of
core_clk within 20 ps. The clock stage met that on placement estimates
(+12 ps at SS, -18 ps at FF), but the first whole sign-off read the routed
clocks apart by 33 ps at SS:

.. code-block:: text

   clock_arrival_core_clk_func_SS_ns 0.5317125281510864
   clock_arrival_ctl_clk_func_SS_ns  0.5646729638554217
   clock_arrival_core_clk_func_FF_ns 0.3179335169616956
   clock_arrival_ctl_clk_func_FF_ns  0.31544624096385543

Two effects add up. The estimate of the clock wires put core_clk about
13 ps later than the routed tree, and the delay chain of ctl_clk, which is
all cells, grows by 1.74 from FF to SS, where the register tree, partly
wires, grows by 1.67. The chain is cut where the worse corner is closest,
so the spread between the corners stays, and the routing moved both
corners the same way.

2 Fix
=====

The routing stage extracts the routed design after the detailed route,
measures the gap at both corners, and takes a buffer out of the chain (or
puts one in) while one step brings the worse corner closer. The changed
nets are routed again before the repair on extracted wires. In this run it
took out two buffers:

.. code-block:: text

   ctl_clk gaps before: -41.488821337241916 -2.400400781214273
   ctl_clk gaps after move 1: -24.132493875936575 7.26664641168054
   ctl_clk gaps after move 2: -6.414936761478771 17.127654092403304

A chain of SLVT buffers would scale with the register tree (1.63 from FF
to SS), but the specification keeps SLVT to repair on critical paths.

A whole sign-off of this layout passed (SIGNOFF PASS), with the structure
allowances and the crossing entry of run r08. Its arrivals put ctl_clk
1.8 ps ahead of core_clk at SS, 13.4 ps at TT and 22.1 ps at FF, against
17.4 ps at FF in the flow's own extraction:

.. code-block:: text

   clock_arrival_core_clk_func_FF_ns 0.3185
   clock_arrival_ctl_clk_func_FF_ns  0.2964
   setup/func/SS | 0.014806 ns (at least 0), g_lane[2].u_lane.read_valid_1 to g_lane[2].u_lane.word[40]
   hold/func/FF  | 0.006003 ns (at least 0), g_lane[4].u_lane.u_sum4.sum[22] to g_lane[2].u_lane.shadow_levels[158]

3 Figures
=========

The table below gives the flow's final figures, on extracted wires, before
and after the balance, and sign-off's on the same layout of run r10.

================================  ==========  ==========  ==========
Figure                            r09         r10         r10,
                                                          sign-off
================================  ==========  ==========  ==========
ctl_clk minus core_clk, SS (ps)   +41.1       +6.0        -1.8
ctl_clk minus core_clk, FF (ps)   +2.2        -17.4       -22.1
Setup WNS, SS (ps)                +8.1        +8.1        +14.8
Hold WNS, FF (ps)                 +10.4       +5.1        +6.0
Hold WNS at 10 ps, FF (ps)        +5.4        +0.1        n/a
Router violations                 0           0           0
================================  ==========  ==========  ==========

4 Not checked
=============

At FF ctl_clk still runs 22.1 ps ahead of core_clk by sign-off's reading,
over the 20 ps of the specification, since the chain and the tree scale
apart by about 20 ps between SS and FF. Spreading part of the chain's delay
into wire would close that, and was not tried. Hold at 10 ps of uncertainty
at FF kept only 0.1 ps in the flow's reading.
