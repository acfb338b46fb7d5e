.. ======================================================================
.. r10_signoff.rst    whole sign-off of the routed slice, revision A0
.. ======================================================================

=================================
Run r10: Whole Sign-off, A0
=================================

1 Result
========

The whole sign-off read the routed layout of run r10, its GDS and the
synthesized netlist, in modes ``func`` and ``shift`` at SS, TT and FF, with
four tools at a time and ``--record``. It took 53 minutes and passed:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 70 s
   PASS  crossings    3 of 3 items passed, 185 s
   PASS  slack        36 of 36 items passed, 944 s
   PASS  ir           2 of 2 items passed, 2119 s
   PASS  clocks       16 of 16 items passed, 2308 s
   PASS  gatesim      24 of 24 items passed, 2343 s
   PASS  drc          3 of 3 items passed, 3192 s
   PASS  mutants      2 of 2 items passed, 3196 s
   SIGNOFF PASS gemv_slice: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The project's own checks then ran on the same layout and passed, 6 of 6:

.. code-block:: text

   clock_slew: shift SS  worst   50.0 ps ... 19604 pins, 0 over 60 ps, wires extracted
   ir_share: pass, worst static drop 1.36 % of the supply (block share at most 1.5 %)
   hold_buffers: pass, 7839 buffers, 621.1 of 18528.0 um2 cell area, 3.35 %

2 What changed since run r08
============================

The crossing entry names the reset synchronizer's first two stages, since
the second also clears the port handshakes. The structure entries list the
constant AXI4-Lite responses and the unused address and data bits with
their reasons. The testbench judges no result beat before the power-on
reset has acted, which the netlists from random starts had failed.

3 Figures
=========

The table below compares the two sign-off runs of routed layouts.

===============================  ==========  ==========
Figure                           r08         r10
===============================  ==========  ==========
Setup slack, SS (ps)             +0.9        +14.8
Hold slack, FF (ps)              +10.1       +6.0
IR drop, VDD (%)                 1.27        1.36
Power (mW)                       286.8       287.0
Verdict                          FAIL        PASS
===============================  ==========  ==========

4 Open
======

The ctl_clk tree reaches its registers 22.1 ps ahead of core_clk's mean at
FF, against the specification's 20 ps, because its LVT delay chain slows
less from FF to SS than the register tree. Sign-off times every crossing
with both trees' variation and passes. Three data nets lie between 90 and
104 ps at SS, and hold with 10 ps of uncertainty keeps +0.1 ps at FF by the
flow's reading, so revision B0 starts with little margin there.
