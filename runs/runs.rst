.. ======================================================================
.. runs.rst    layout runs of the GEMV slice
.. ======================================================================

====
Runs
====

1 Table
=======

The table below lists the runs at full size. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 21 ps of setup uncertainty. At
placement the clocks are ideal and the wires estimated, and the hold figure
uses 5 ps of uncertainty at the slow corner. From the clock tree on, the
trees are propagated, the hold figure is the worse of the slow and the fast
corner (FF, 0.77 V, 0 C), and from r08 on the wires are extracted. Overflow
is the total of a global route, in tracks, which was not run for r03 and
r04. DRC counts the router's violations. Area is that of the standard
cells, taps included and fill left out, and cells counts the logic cells
without taps. Macros are left out of both.

=====  ==========  =======  ========  =======  ========  =====  =========  =======
Run    Stage       WNS      TNS       Hold     Overflow  DRC    Area       Cells
                   (ps)     (ps)      (ps)                      (um2)
=====  ==========  =======  ========  =======  ========  =====  =========  =======
r01    synthesis   -669     n/a       n/a      n/a       n/a    11,705     81,445
r03    placement   -27.8    -117.6    +29.1    n/a       n/a    17,146     129,634
r04    placement   +13.8    0         +27.3    n/a       n/a    17,899     131,235
r05    placement   +4.8     0         +27.0    0         n/a    18,003     132,177
r06    clock tree  +12.8    0         +7.1     0         n/a    18,575     137,808
r07    routing     n/a      n/a       n/a      0         42     n/a        n/a
r08    final       +0.4     0         +10.3    0         0      18,836     141,724
r09    final       +8.1     0         +10.4    0         0      18,948     142,245
r10    final       +8.1     0         +5.1     0         0      18,869     141,250
r11    final       +14.6    0         +9.7     0         0      18,481     132,739
r12a   clock tree  +4.6     0         +7.0     0         n/a    18,715     139,119
r12b   clock tree  +12.0    0         +6.9     0         n/a    18,061     133,934
r12    final       +16.1    0         +6.8     0         0      18,868     141,214
r13    final       +7.6     0         +5.1     0         0      18,532     133,870
r14    final       +7.3     0         +5.7     0         0      18,468     133,348
r16    final       +11.0    0         +5.8     0         0      18,483     132,917
r17    routing     n/a      n/a       n/a      0         7,498  n/a        n/a
r18    final       +5.9     0         +4.8     0         0      18,975     129,843
r19    final       +21.1    0         +5.9     0         0      19,532     142,430
r20    final       +17.8    0         +5.9     0         0      19,612     142,354
r21    final       +5.9     0         +5.4     0         0      19,545     137,389
r22    final       +11.3    0         +5.4     0         0      19,329     137,395
r23    ECO         -36.0    -47.2     +5.4     n/a       0      n/a        n/a
r24    ECO         +0.1     0         +5.4     n/a       0      n/a        n/a
r25    ECO         +9.0     0         +5.4     n/a       0      n/a        n/a
r26    ECO         +9.6     0         +5.4     n/a       0      19,481     138,556
r27    ECO         -3.0     n/a       +5.4     n/a       0      n/a        n/a
r28    ECO         -3.6     n/a       +5.4     n/a       0      n/a        n/a
r29    ECO         -1.8     n/a       +5.4     n/a       0      n/a        n/a
r30    ECO         +1.9     0         +5.4     n/a       0      n/a        n/a
r31    ECO         -1.8     n/a       +5.4     n/a       0      n/a        n/a
r32    ECO         -3.4     n/a       +3.4     n/a       0      n/a        n/a
r33    ECO         n/a      n/a       n/a      n/a       29     n/a        n/a
r34    ECO         -678.8   n/a       +3.4     n/a       0      n/a        n/a
r35    ECO         -352.0   n/a       +3.4     n/a       0      n/a        n/a
r36    ECO         -367.2   n/a       +3.4     n/a       0      n/a        n/a
r37    ECO         n/a      n/a       n/a      n/a       2      n/a        n/a
r38    ECO         n/a      n/a       n/a      n/a       n/a    n/a        n/a
r39    ECO         +38.9    n/a       +25.0    n/a       12     n/a        n/a
r40    ECO         -73.9    n/a       +23.7    n/a       8      n/a        n/a
r41    ECO         -20.4    n/a       +26.4    n/a       4      n/a        n/a
r44    ECO         n/a      n/a       n/a      n/a       n/a    n/a        n/a
r45    ECO         +75.4    n/a       +24.2    n/a       13     n/a        n/a
r50    ECO         n/a      n/a       n/a      n/a       2      n/a        n/a
r51    ECO         +71.7    n/a       +23.2    n/a       0      n/a        n/a
r57    ECO         -321.9   n/a       +3.4     n/a       0      n/a        n/a
r58    ECO         -3.9     n/a       +3.4     n/a       0      n/a        n/a
r59    ECO         -300.2   n/a       +3.4     n/a       0      n/a        n/a
r60    ECO         -653.5   n/a       +3.4     n/a       0      n/a        n/a
r61    ECO         -297.7   n/a       +3.4     n/a       0      n/a        n/a
r62    ECO         -419.4   n/a       +3.2     n/a       0      n/a        n/a
r63    ECO         -206.7   n/a       +3.4     n/a       0      n/a        n/a
r64    final       -2.0     -2.9      +5.8     0         0      19,149     137,656
r65    ECO         +1.8     0         +4.2     n/a       0      n/a        n/a
=====  ==========  =======  ========  =======  ========  =====  =========  =======

Run r01 synthesized the RTL while the lane arithmetic was still being
pipelined, and its WNS is the synthesis estimate of the miss. Its area is by
Liberty. Runs r03 and r04 used the RTL just before its last control changes.
Run r05 used the current RTL, whose synthesis gave 97,834 cells (97,790
standard cells and 44 macros) and 43,965 um2 by Liberty, of which the macros
take 30,271 um2. Runs r06 to r09 start from the floorplan with a gap
between stacked SRAMs (r07), on which placement gave +14.0 ps. Run r07 was
the first detailed route, on the floorplan without that gap, and stopped at
42 violations before any timing was read. Run r08 was the first routed
database that a whole sign-off read. Run r09 repairs the global and
extracted routes to 5 ps of setup slack with SLVT barred, which took the
SLVT share from 10.6% to 5.5%. Run r10 balances ctl_clk again on the routed
wires. Run r11 leaves buffering after timing-driven placement to repair,
which took 8,511 cells off the count of r10. It has had no whole sign-off.
Runs r12a and r12b hung the SRAM gates on the register tree and stopped at
the clock stage. Runs r12 to r14 built ctl_clk's delay from a loop of wire,
r13 and r14 on the placement of r11, and r15 repeated r14 with the chain's
nets renamed. Run r16 returns ctl_clk to a chain of cells and is the layout
of release 1.0.

Runs r17 to r22 are revision C0 on its own outline of 313.20 x 209.52 um of
core, from a synthesis with B0's constraints (99,103 standard cells), and
their hold figure uses 10 ps of uncertainty. Run r17 stopped in routing,
with the rails shorted to the macros. Runs r18 to r20 try the channel
widths, r21 the placement's setup repair without buffering, and r22 the
scan chains stitched again by clock leaf, which is C0's layout.

Runs r23 to r32 are revision C1, a functional ECO on run r22's routed
database, and their figures are the ECO's own at the end of each run, with
10 ps of hold uncertainty. Their area and cell count include the spare
cells. Runs r23 to r26 carry wrong matches of the netlist patch, which
runs r27 on prove. Sign-off read run r31 at +7.0 ps setup and +4.4 ps
hold, and run r32, C1's layout, at +5.6 ps and +0.6 ps.

Runs r33 to r51 are revision C2, a metal-only ECO on run r32's routed
database with its spare cells, and their figures are the ECO stage's own
on the patch's paths, with 10 ps of hold uncertainty. No cell is added,
so area and cells are C1's. DRC counts the rule markers of the router's
check on the spliced layout, and a run that stopped in a later round is
given with the figures of the round that was timed. Runs r42, r43 and r46
to r49 stopped in their route rounds or were stopped by hand and are left
out. Run r51 is C2's layout; its whole sign-off is in the C2 record.

Runs r57 to r63 are trials of revision C3 as a functional ECO on run
r32's routed database, with the ECO's own figures as for C1. None met
setup at SS, and run r58 failed sign-off's equivalence check. Run r64
lays C3 out anew with C0's flow, and run r65 repairs its setup on the
routed database, which is C3's layout.

2 Records
=========

The records below explain the runs that decided something.

=========================  ==================================================
Record                     Decision
=========================  ==================================================
r02_channel_widths.rst     channel widths by the netlist's logic, not by
                           register names
r03_setup_repair.rst       setup repair at placement, with SLVT freed for it
                           alone
r05_early_signoff.rst      scan ends, drivers and loads in the constraints
r06_clock_tree.rst         an SRAM clock branch from the port, a delay at
                           the register tree's root and a trim at each gate
r07_stacked_macros.rst     a gap of 2.16 um between stacked SRAMs
r08_first_signoff.rst      the first whole sign-off and the repairs that
                           followed it
r10_ctl_balance.rst        the ctl_clk delay chain trimmed on routed wires
r10_signoff.rst            the whole sign-off of run r10, which passed
r10_added_cells.rst        the cells that layout adds beyond synthesis, by
                           class, net and hold path
r11_planned_repeaters.rst  buffering left to repair after placement, and no
                           planned repeaters on the broadcast buses
r12_clock_structure.rst    the SRAM clock branch and root delay kept after two
                           tap structures, and ctl_clk's chain kept of cells
r16_signoff.rst            the recorded and the release sign-off of A0 and B0
                           from a clean checkout, which passed
b0_eco.rst                 revision B0 by an ECO on A0's routed layout
c0_floorplan.rst           C0's halos and channel widths on the 68% outline,
                           runs r17 to r21
c0_added_cells.rst         the cells that C0 adds against run r16, with the
                           delay cells for hold and the scan order by clock
                           leaf (runs r20 and r22)
c0_signoff.rst             the recorded sign-off of A0, B0 and C0 from a
                           clean checkout, which passed, and C0 against A0
c1_eco.rst                 revision C1 by a functional ECO on C0, the
                           paths that its logic made and the spare groups
                           (runs r23 to r32)
c1_signoff.rst             the recorded sign-off of A0, B0, C0 and C1 from
                           an empty build folder and the release run of
                           release 1.2, which passed, C1 against C0 and
                           C1's worst paths
c2_eco.rst                 revision C2 by a metal-only ECO on C1, its map
                           onto the spares, the masks that it changes and
                           its timing and transitions (runs r33 to r51)
c3_eco.rst                 revision C3: the ECO trials on C1 and why
                           none closed, the new layout, its sign-off and
                           the clock offsets that each revision allows
                           (runs r57 to r65)
=========================  ==================================================

The placed layout of run r05 is shown in ``r05_placed.png``, the routed
layout of run r08 in ``r08_routed.png``, that of run r10 in
``r10_routed.png``, that of run r16, release 1.0's layout, in
``r16_routed.png``, that of run r22, C0's layout, in ``r22_routed.png``,
and that of run r32, C1's layout, with the ECO's cells and the spare
groups marked, in ``r32_routed.png``. The figures of the recorded sign-offs are written to
``signoff.csv`` by the sign-off command.
