.. ======================================================================
.. b0_eco.rst    revision B0 by an ECO on A0's routed layout
.. ======================================================================

===============================
Run b0: Revision B0 by ECO on A0
===============================

1 Cause
=======

Revision B0 keeps A0's RTL, floorplan, grid and clock trees, and tightens
two limits: hold is met with 10 ps of uncertainty (A0: 5 ps) at every
corner and mode, and transition on data nets stays at or under 90 ps
(A0: 120 ps) at every corner. Its constraints are
``constraints/gemv_slice_b0_func.sdc`` and
``constraints/gemv_slice_b0_shift.sdc``, which read A0's common file and
then set those two values.

A0's routed layout of run r10 was first timed on B0's constraints with
its own extracted parasitics, one mode and corner a session
(``make b0-violations VIOLATIONS=a0``, script ``eco/violations.tcl``).
The table below gives the misses by class.

=================  ====================  =====  =====  =====
Check              Class                 SS     TT     FF
=================  ====================  =====  =====  =====
Hold, func         any kind              0      0      0
Hold, shift        any kind              0      0      0
Hold under 3 ps    scan links, lane 2    0      0      2
Transition, func   long wire (wire)      1      1      1
Transition, func   weak driver           2      0      0
=================  ====================  =====  =====  =====

No hold end missed. The two ends that came within 3 ps are scan links
into lane 2 at FF, at +0.2 and +1.3 ps. The index unpacker, the port
registers and the SRAM read data had no end under 3 ps. The shift mode
reads the same counts. The three nets over 90 ps at SS were:

.. code-block:: text

   slew  103.78  long wire  rebuffer34395/Y (BUFx12f_ASAP7_75t_SL, 1 loads)
   slew   97.27  long wire  g_lane[0].u_lane.u_sum4.distance_0[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L, 2 loads)
   slew   91.70  long wire  _112346_/Y (INVx1_ASAP7_75t_SL, 3 loads)

The script names every net that is no SRAM output, port, clock or net of
16 loads or more a long wire. The ECO then splits them by cause: on
net34395 the driver gives 16.6 ps and the 85 um wire the rest, while the
other two nets are as slow at their driver's pin as at their loads.

2 Fixes
=======

The ECO (``eco/b0.tcl``, run by ``make b0``) reads A0's final database,
B0's functional constraints with scan_en left free (as the flow does, so
that shift paths are timed too) and A0's extracted parasitics at SS, TT
and FF. Fill is taken out, every start cell is locked, and each class is
fixed at its cause:

=====================  ==================================================
Class                  Fix
=====================  ==================================================
Weak driver            the driver takes the next larger size of its own
                       function and threshold voltage until its pin is
                       at 81 ps or less
Long wire              a BUFx4 (LVT) halfway between the driver and its
                       far loads
Hold, scan links       hold repair on the ends under 3 ps alone, which
                       puts the delay before the SI pin, off every
                       functional path
=====================  ==================================================

The transition fixes aim at 81 ps, 10% under the limit, because the first
ECO fixed only the nets over 90 ps and sign-off's own extraction then read
two more nets at 90.6 and 90.3 ps (``rebuffer36991/A``, ``_158408_/C``)
that this extraction put under 90. Hold repair runs with
``-hold_missed_only`` and no leave to break setup. Without it, and with
fill still in place, a trial padded 1,778 ends with buffers.

The changed cells are then legalized with the rest locked, and their
nets are routed again within an incremental global route. The nets are
extracted, and a round repeats while any net is over 81 ps or any hold end
is under 3 ps. Three rounds ran:

.. code-block:: text

   round 1: 17 nets over 81.0 ps, 2 hold ends under 3 ps
   round 1: 18 cells changed, 42 nets routed again
   round 2: 2 nets over 81.0 ps, 0 hold ends under 3 ps
   transition: net2835  driver rebuffer2835 INVx1_ASAP7_75t_L to INVx2_ASAP7_75t_L, 97.5 to 55.7 ps
   round 2: 1 cells changed, 2 nets routed again
   round 3: 1 nets over 81.0 ps, 0 hold ends under 3 ps

Round 2 mends the net in front of ``rebuffer2834``, whose input grew with
it from INVx8 to INVx11. One net stays at 85.0 ps, under the limit,
because its driver (OA332x2) has no larger size. Fill then returns under
its old names wherever no changed cell stands (477,562 of 477,612
fillers), and the gaps are filled anew.

3 Changes Against A0
====================

``eco/count.py`` compares the components of A0's and B0's DEF files, fill
left out. The budget is 3% of A0's routed instances. Both bases are given,
all instances without fill (logic cells, taps, tie cells and the 44
macros) and the logic cells alone:

==================================  ==========
Figure                              Count
==================================  ==========
A0 instances without fill           153,027
A0 logic cells                      141,250
Instances added                     7
Instances resized                   12
Instances removed                   0
Start instances moved               5
Added or resized, all instances     0.012%
Added or resized, logic cells       0.013%
==================================  ==========

The seven added cells are five repeaters (``b0_repeater*``) and two hold
buffers (``hold*``, which the hold-buffer check counts). The five moves
are all resized cells that legalization moved to fit: ``_112346_`` and
``rebuffer2835`` by one site or row, ``_110659_`` and ``load_slew47986``
by under 1 um, and ``rebuffer2834`` by 5 um. They stand under
``[frozen] except`` in ``signoff/gemv_slice_b0.toml``.

4 Figures
=========

The table below gives the flow's figures on its own extraction, from
``build/b0/summary.rpt``, A0's on B0's constraints against B0's. Hold is
read with 10 ps of uncertainty, setup at the slow corner with 21 ps.

================================  ==========  ==========
Figure                            A0          B0
================================  ==========  ==========
Setup WNS, SS (ps)                +8.1        +8.1
Setup WNS, TT (ps)                +91.9       +91.9
Setup WNS, FF (ps)                +123.9      +124.0
Hold WNS, SS (ps)                 +9.9        +9.9
Hold WNS, TT (ps)                 +5.4        +5.4
Hold WNS, FF (ps)                 +0.1        +3.2
Nets over 90 ps                   3           0
SLVT share (%)                    5.5         5.5
Hold buffer share of area (%)     3.35        3.35
Router violations after fill      0           0
================================  ==========  ==========

Sign-off read B0's layout with ``--only frozen,slack,electrical`` and
passed all three (36 of 36 slack items, 13 of 13 electrical items). Its
figures, on its own extraction and with 10 ps of hold uncertainty, are in
the table below.

================================  ==========  ==========  ==========
Figure                            SS          TT          FF
================================  ==========  ==========  ==========
Setup slack, func (ps)            +14.8       +92.5       +124.7
Hold slack, func (ps)             +11.8       +7.1        +4.7
Setup slack, shift (ps)           +641.3      +666.7      +679.9
Hold slack, shift (ps)            +11.8       +7.1        +4.7
Worst transition (ps)             85.8        75.1        72.9
================================  ==========  ==========  ==========

The worst hold end at every corner is a scan link,
``g_lane[4].u_lane.g_mul[2].u_mul.part_low_1[13]`` to
``g_lane[1].u_lane.shadow_levels[64]`` (SI). The first ECO, which fixed
only the nets over 90 ps, failed the electrical check at SS:

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst rebuffer36991/A 0.09057 ns (at most 0.09),
        _158408_/C 0.09032 ns (at most 0.09)

5 Checks
========

The table below lists the checks that ran on B0's layout.

===================================  ========================================
Check                                Result
===================================  ========================================
``make b0-gate``                     10 of 10 passed
``make lec_b0``                      equivalent to the RTL, scan_en = 0
Sign-off frozen                      8 of 8 passed, 5 moves excepted
Sign-off slack                       36 of 36 passed
Sign-off electrical                  13 of 13 passed
``make own-checks-b0``               5 of 5 passed (scan, SLVT, hold
                                     buffers, clock slew, supply grid)
===================================  ========================================

The scan check shifted all 16 chains (16,968 flops) through the netlist
written from B0's DEF. The clock-tree slew was at most 50.0 ps at SS
against 60 ps, as in A0.

Sign-off's frozen check has no item for the supply grid, so
``make check-grid-b0`` compares the special nets' wiring of the two DEF
files, segment by segment, and leaves out their connections to fill. It
found the 70,901 VDD and 70,796 VSS segments unchanged. It was seen to
fail on a copy of B0's DEF in which one M7 strap of VDD was moved 2.16 um
west with a Python edit of its coordinates:

.. code-block:: text

   grid_equal: VDD lost ROUTED M7 544 + SHAPE STRIPE ( 322760 2151 ) ( 322760 220329 )
   grid_equal: VDD gained ROUTED M7 544 + SHAPE STRIPE ( 320600 2151 ) ( 320600 220329 )
   grid_equal: FAIL, 2 differences in the supply shapes

It also fails on a DEF that does not end with ``END DESIGN``.

6 Run Times
===========

The times below are wall times on this machine with four threads, while
other work shared it.

===================================  ==========
Step                                 Time
===================================  ==========
``make b0`` (ECO, GDS, counts)       1 min 31 s
``make lec_b0``                      1 min 15 s
``make own-checks-b0``, no IR share  3 min 49 s
Sign-off frozen                      3 min 35 s
Sign-off slack and electrical        9 min 20 s
===================================  ==========

CI now runs the ECO, its gate, its equivalence and its own checks after
A0's flow. By these times they add about 7 minutes to the 16 that CI took,
which was not measured in a whole CI run.

7 Not Checked
=============

No whole sign-off ran on B0. Of its checks, only frozen, slack and
electrical did, so equiv, rtl, gatesim, routing, antenna, drc, lvs, power
and ir are open on B0's layout. The IR share check needs the report of
sign-off's ir check, so it did not run on B0 and is left out of CI. The
violation classes after the ECO were not read with ``eco/violations.tcl``
one corner a session; the figures above are the ECO's own, with three
corners in one session, and sign-off's. One net (``_067758_``) stays at 85.0 ps at SS,
because its driver (OA332x2) has no larger size, and sign-off's worst pin
is at 85.8 ps (``rebuffer37972/Y``), so B0 keeps about 4 ps of transition
margin. A second ``make b0`` on the same start wrote a DEF identical to the
first, byte for byte.
