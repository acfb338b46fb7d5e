.. ======================================================================
.. r12_clock_structure.rst    SRAM clock taps and ctl_clk chain, r12 to r16
.. ======================================================================

======================================================
Runs r12 to r16: Clock Structure Before B0 Freezes It
======================================================

1 Cause
=======

In run r10 core_clk reached its registers 549 ps after the pin at SS, 77%
of the period. A chain of seven BUFx4 at the root of the register tree
(93.5 ps at FF) delays every register, only so that the SRAMs, which hang
on a branch of their own from the pin, lead the registers that drive their
inputs. The two branches share nothing after the pin, so 5% of on-chip
variation acts on the whole latency, and the SRAM lead spread from 92 to
115 ps at SS. ctl_clk, whose delay is a chain of 27 BUFx2, sat 22.1 ps
ahead of core_clk's mean at FF in sign-off, over the specification's
20 ps.

Two structures were tried in which each SRAM gate takes its clock from an
upper level of the register tree, so that the root chain could go. Both
were judged at the clock stage. The ctl_clk chain was rebuilt in the same
runs.

2 SRAM gates on the register tree
=================================

Attempt 1 (run r12a) hangs each SRAM gate's clock pin directly on the net
of a register tree buffer near it, chosen by its arrival at FF for a lead
of 57.5 ps, and moves it once more while the lead misses. Of the tree's
395 ungated nets, those early enough lie near the die's center, so the
gates of the north and south SRAM rows hung on them through up to 150 um
of unbuffered wire. Their clock pins saw 222 ps of slew, the extra load
slowed the levels below the taps, and the register skew rose to 62 ps.

Attempt 2 (run r12b) puts a branch of BUFx8 buffers, one every 60 um,
between the tap and the gate, so that the tap net takes one pin more. The
tap was chosen on a fitted branch delay with each gate's own error added.
The register tree's mean latency fell to 382 ps at SS, but the gates far
from the center found no tap early enough: at the earliest useful level
(64.8 ps at FF) a branch of 250 to 310 um arrives too late.

.. code-block:: text

   sram clock: g_lane\[7\].u_lane.g_half\[0\].u_bank_gate.u_icg   tap at  64.8 ps, 6 branch and 0 delay buffers, lead -26.2 ps at the fast corner
   sram clock: u_act_buffer.u_clock_gate.u_icg                    tap at  64.8 ps, 5 branch and 0 delay buffers, lead -62.2 ps at the fast corner
   sram clock lead at the slow corner: -92.2 to 96.4 ps
   sram clock lead at the fast corner: -62.2 to 63.9 ps

A buffered path across the die is about as slow as the register tree that
covers it, so no tap leaves the SRAMs their lead without a delay on the
register side. The clock-pin slew of attempt 2 (176 ps) came from its
ctl_clk chain, whose last buffer drove 120 um back to the tree's root, and
not from the SRAM branches. The SRAM lag alone rejects it.

The table below gives the clock-stage figures, before routing.

================================  ==========  ==========  ==========
Figure                            r10         r12a        r12b
================================  ==========  ==========  ==========
core_clk mean latency, SS (ps)    548.5       484.3       382.0
core_clk mean latency, FF (ps)    332.1       307.7       235.5
core_clk skew, SS (ps)            11.7        61.7        11.5
Least SRAM lead, SS (ps)          92.5        14.6        -91.6
Least SRAM lead, FF (ps)          53.5        -8.8        -61.8
Setup WNS, SS (ps)                +12.8       +4.6        +12.0
Hold WNS, FF (ps)                 +7.1        +7.0        +6.9
Hold WNS at 10 ps, FF (ps)        +2.1        +2.0        +1.9
Hold buffer share of area (%)     1.73        2.45        0.92
Clock-pin slew, SS (ps)           48.9        221.9       175.9
================================  ==========  ==========  ==========

Both attempts were stopped at the clock stage. The SRAM branch from the
pin and the root delay of run r10 are kept.

3 ctl_clk chain
===============

The chain of cells scales from FF to SS as cells do (1.79), and the
register tree, partly wire, less (1.68). Run r12 replaced the BUFx2 chain
by a loop of wire along the south edge in four spans, each driven by a
BUFx12f, followed by BUFx4 stages. The flow found the span and the count by
bisection, and both corners balanced in its own timing: 5.1 ps at SS and
6.3 ps at FF after routing, against 6.0 and 17.4 ps in run r10.

Run r13 added the placement of run r11, which leaves buffering to repair.
Sign-off's slack check then failed one crossing from ctl_clk to core_clk at
FF by 0.3 ps, which the flow had read at +5.1 ps:

.. code-block:: text

   fail hold/func/FF: -0.000337 ns (at least 0), u_axil_regs.rows[12]$_DFFE_PP_/QN to u_sequencer.rows_left[12]$_DFFE_PP_/D

Run r14 therefore repairs the crossings' hold with 8 ps more margin in the
route stage, and corrects the chain on extracted wires by a stage either
way. An independent review of the change (design review, section 4) found
that the loop is estimated on M5 but routed on M6, and that the route
stage could only add a stage. Its sign-off slack and clocks checks passed,
but sign-off's arrivals put ctl_clk far ahead of core_clk:

.. code-block:: text

   clock_arrival_core_clk_func_SS_ns 0.5610    clock_arrival_ctl_clk_func_SS_ns 0.5070
   clock_arrival_core_clk_func_FF_ns 0.3362    clock_arrival_ctl_clk_func_FF_ns 0.2960

The flow's timer gave each loop span 15.5 ps at FF and sign-off's 8.7 ps,
on nets whose extracted resistance (0.85 to 0.89 kOhm) and capacitance
(6.8 to 6.9 fF) agree within 5%. The two timers agree on chains of cells
and on the register tree within 3 ps, but not on these long lightly loaded
wires. Run r15 only renamed the chain's nets, which the netlist reader of
sign-off's frozen check refused because they shared their cells' names.

Run r16 returns to a chain of BUFx2 after the pin, cut where the worse
corner is closest, and aims ctl_clk 6 ps later than core_clk in the flow,
since sign-off read ctl_clk 4.7 to 7.8 ps earlier than the flow in run
r10. The route stage corrects the chain by a buffer either way and stops
when a corner is more than 20 ps apart:

.. code-block:: text

   ctl_clk gaps before: -39.72549124597231 2.8806987365209125
   ctl_clk gaps after move 1: -25.0914970761022 11.227207756654764
   ctl_clk gaps after move 2: -11.317161945400017 19.207441500390644

4 Figures
=========

The table below gives the flow's final figures on its own extraction.
Runs r12 to r16 keep run r10's SRAM clock structure. Runs r13 to r16 use
the placement of run r11. The ctl_clk gap is ctl_clk's mean register
arrival minus core_clk's.

=================================  ========  ========  ========  ========  ========
Figure                             r10       r12       r13       r14       r16
=================================  ========  ========  ========  ========  ========
Setup WNS, SS (ps)                 +8.1      +16.1     +7.6      +7.3      +11.0
Hold WNS, FF (ps)                  +5.1      +6.8      +5.1      +5.7      +5.8
Hold WNS at 10 ps, FF (ps)         +0.1      +1.8      +0.1      +0.7      +0.8
core_clk mean latency, SS (ps)     529.6     525.6     561.8     560.0     563.1
core_clk skew, SS (ps)             28.2      26.7      42.0      30.0      35.3
ctl_clk gap, SS (ps)               +6.0      -5.1      -3.3      -2.0      +16.9
ctl_clk gap, FF (ps)               -17.4     -6.3      -5.8      -4.7      -13.5
Least SRAM lead, FF (ps)           51.6      45.4      48.2      48.4      49.3
Hold buffers                       7,839     7,679     n/a       n/a       10,167
Hold buffer share of area (%)      3.35      3.30      4.80      4.54      4.39
Clock-pin slew, SS (ps)            49.9      49.6      49.5      49.4      49.4
Standard cells                     141,250   141,214   133,870   133,348   132,917
=================================  ========  ========  ========  ========  ========

Sign-off read runs r13 and r14 with its slack, electrical and clocks
checks only. Run r16 is the layout of the release sign-off, whose record
gives sign-off's figures.

5 Decision
==========

The SRAM clock structure of run r10 stays, since neither tap structure
kept the SRAM lead. The ctl_clk chain stays a chain of cells, now aimed
6 ps late and corrected on extracted wires, because the loop of wire
balanced only in the flow's timing. The register tree's latency and the
root delay are therefore unchanged, and the port paths keep the cost of
that latency. Attempts r12a and r12b were judged at the clock stage only,
and runs r13 and r14 were not signed off whole.
