.. ======================================================================
.. r16_signoff.rst    whole sign-off of A0 and B0 on run r16
.. ======================================================================

=====================================
Run r16: Sign-off of A0 and B0
=====================================

1 Run
=====

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
c319db2. It built A0 from synthesis to GDS (run r16), made B0 by the ECO,
ran the whole sign-off of ``gemv_slice`` and of ``gemv_slice_b0`` in both
modes at SS, TT and FF, one after the other with six jobs each, and then
the project's own checks on both layouts. The run wrote
``runs/signoff.csv``. A run with ``--record`` and ``--release`` together is
refused, so the release bars were not applied in this run.

2 A0
====

.. code-block:: text

   figures: bench_group_cycles=2048 synth_cells=97790 die_area_um2=73045 core_area_um2=70684 cell_area_um2=18142 wire_length_um=1.1039e+06 power_mw=285.86 period_ns=0.709 setup_slack_ns=0.007854 hold_slack_ns=0.00825 timed_endpoints=74770 exceptions=4 excepted_endpoints=8 max_delays_ns=0.709
   SIGNOFF PASS gemv_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The worst setup slack is +7.9 ps (func, SS) and the worst hold slack
+8.3 ps (FF). The static drop is 1.38% (9.7 mV), on 285.9 mW, of which the
macros take 188.6 mW. The die is 73,044.6 um2 against the locked goal of
73,100 um2. Two mutants survive, as in run r10 (the verification plan,
section 5).

Sign-off's mean register arrivals put ctl_clk 10.6 ps after core_clk at
SS, 5.8 ps ahead at TT and 17.5 ps ahead at FF, within the specification's
20 ps at every corner.

========  =================  =================
Corner    core_clk (ps)      ctl_clk (ps)
========  =================  =================
SS        564.6              575.2
TT        421.0              415.2
FF        338.2              320.6
========  =================  =================

3 B0
====

.. code-block:: text

   figures: bench_group_cycles=2048 synth_cells=97790 die_area_um2=73045 core_area_um2=70684 cell_area_um2=18144 wire_length_um=1.1045e+06 power_mw=285.87 period_ns=0.709 setup_slack_ns=0.007457 hold_slack_ns=0.00391 timed_endpoints=74770 exceptions=4 excepted_endpoints=8 max_delays_ns=0.709
   SIGNOFF PASS gemv_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

B0 is timed with 10 ps of hold uncertainty and a 90 ps transition limit.
Its worst setup slack is +7.5 ps (func, SS) and its worst hold slack
+3.9 ps (FF). The frozen check passed all eight items, with 15 cells
added, 33 resized, none removed and 24 moved, each of the moves listed.
The static drop is 1.38%.

4 Own checks
============

``make own-checks`` and ``make own-checks-b0`` passed 6 of 6 each. The
table below gives their figures.

=============================  ==========================  ==========================
Check                          A0                          B0
=============================  ==========================  ==========================
Latency                        15 cycles (limit 16)        same RTL, not run again
Scan shift                     16 of 16 chains, 16,968     16 of 16 chains, 16,968
                               flops                       flops
SLVT share                     6.7% of 132,942 cells       6.7% of 132,957 cells
Hold buffers                   10,167, 4.39% of area       10,168, 4.39% of area
Clock-tree slew, worst         49.4 ps (SS)                49.4 ps (SS)
Block IR share                 1.38% (limit 1.5%)          1.38% (limit 1.5%)
Supply grid equal to A0's      n/a                         0 differences
=============================  ==========================  ==========================

5 Against run r10
=================

The table below compares A0's sign-off with that of run r10.

================================  ==========  ==========
Figure                            r10         r16
================================  ==========  ==========
Setup slack, SS (ps)              +14.8       +7.9
Hold slack, FF (ps)               +6.0        +8.3
ctl_clk minus core_clk, SS (ps)   -1.8        +10.6
ctl_clk minus core_clk, TT (ps)   -13.4       -5.8
ctl_clk minus core_clk, FF (ps)   -22.1       -17.5
Placed cells                      141,250     132,942
Cell area (um2)                   18,528      18,142
Wire length (m)                   1.163       1.104
Power (mW)                        287.0       285.9
Static drop (%)                   1.36        1.38
Hold buffer share (%)             3.35        4.39
SLVT share (%)                    5.5         6.7
================================  ==========  ==========

Setup lost 6.9 ps; its worst paths are the activation port inputs
(``s_act_tdata[66]`` at +7.9 ps). In exchange the layout has
about 8,300 fewer cells and ctl_clk lies within the specification's 20 ps. The
release bars (``--release``) were not applied in this run.

6 Release run
=============

``make signoff SIGNOFF_ARGS=--release`` then ran in the same clean
checkout, updated to commit 1063abd, whose flow inputs are those of
c319db2, so that the build was reused and no stage ran again. With the
release bars the faults check planted all eight faults, the two of the
scan and clock-slew checks included, and the record check compared the
figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  faults       8 of 8 items passed, 212 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS gemv_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS gemv_slice_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own-checks: 6 passed, 0 failed
   own-checks: 6 passed, 0 failed
