.. ======================================================================
.. c2_eco.rst    revision C2 by a metal-only ECO on C1 (r33 to r51)
.. ======================================================================

===============================================
Runs r33 to r51: Revision C2 by metal-only ECO
===============================================

1 Cause
=======

Revision C2 adds ``SAT_MASK`` (CTRL bit 2) and ``REVISION`` (ID bits 15
to 8, 0xC2) to C1's routed database with C1's spare cells and the metal
layers alone (the specification, sections 4.6 and 9.6). ``make c2``
synthesizes the C2-patched RTL with C1's settings, compares it with C1's
netlist less its spares (``eco/c2_patch.py``), maps the difference onto
the spares (``eco/c2_map.py``), routes the changed nets with every other
net held (``eco/c2_route.py``), splices the new wiring into C1's DEF
(``eco/c2_splice.py``) and checks and times the result (``eco/c2.tcl``).
Every run below adds, removes, moves and resizes no cell.

Run r51 is C2's layout. It meets the router's rules, holds every layer
from V4 up and meets the patch's timing targets, with +71.7 ps of setup at
SS and +23.2 ps of hold at FF on the patch's paths. Seven nets stay over
the 90 ps transition limit at SS (section 6).

2 Runs
======

The table below gives the stage's figures at the end of each run: the
patch's worst setup at SS and hold at FF with 10 ps of uncertainty, the
rule markers of the router's check on the spliced layout, and the nets
over 90 ps at SS. Runs that stopped in a later round were timed on the
splice of an earlier one, whose markers the table gives. Runs r42, r43,
r46, r47, r48 and r49 are left out of it: r42 and r43 were stopped by
hand in favour of later maps, r47 repeated r46's map, and r46, r48 and
r49 stopped in their route rounds on the faults that r50 and r51 mend,
as described below.

=====  =====  ======  =======  ========  ======  ========  ==================================
Run    Gates  Spares  Setup    Hold      Rule    Nets      Change
                      (ps)     (ps)      marks   > 90 ps
=====  =====  ======  =======  ========  ======  ========  ==================================
r33    53     54      n/a      n/a       29      n/a       C1's bar of 32 events for a
                                                           matched net; the router stopped
                                                           at 29 markers after 63 rounds
r34    27     28      -678.8   +43.3     173     n/a       a bar of 8 events, group 24
                                                           left out, nets that lose a pin
                                                           routed again below V4
r35    27     28      -352.0   +43.9     0       n/a       V4 vias joined as pins, keep-out
                                                           rounds at the rule markers (14,
                                                           3, 1, 0)
r36    27     36      -367.2   +32.9     0       30        gates placed by the registers they
                                                           feed, substitutes with tied
                                                           inputs, nearest buffered copies,
                                                           repeaters; rounds 11, 4, 0
r37    32     44      n/a      n/a       21      n/a       map by arrival times in gate
                                                           levels; the second round's route
                                                           stopped at 2 violations
r38    23     32      n/a      n/a       n/a     n/a       forms that keep C1's logic for
                                                           read bit 2 and the mask; the
                                                           route stopped at 3 violations
                                                           beside an SRAM in group 33
r39    23     32      +38.9    +25.0     12      15        no TIEHI, joined inputs, move and
                                                           swap; timed on round 1; round 2
                                                           stopped at a keep-out on a pin
r40    18     22      -73.9    +23.7     8       n/a       errors[4] as old AND NOT term,
                                                           buffer chains; timed on round 1;
                                                           stopped by hand in round 3
r41    17     22      -20.4    +26.4     4       7         old state read through its
                                                           inverter; timed on round 2;
                                                           round 3 shorted a tie net
r44    17     22      n/a      n/a       n/a     n/a       group 24 allowed; 12 to 35 router
                                                           violations after 46 of 64
                                                           iterations, stopped by hand
r45    18     23      +75.4    +24.2     13      8         errors[4] at pin A1 of
                                                           c1_eco_g53; timed on round 1;
                                                           round 2 stopped at a keep-out
r50    18     23      n/a      n/a       2       n/a       held nets at changed cells routed
                                                           again, V4 landings kept; the next
                                                           round stopped at a keep-out
r51    18     23      +71.7    +23.2     0       7         minimum-area markers routed
                                                           again, scan link behind the
                                                           mask's repeater; rounds 14, 1, 0
=====  =====  ======  =======  ========  ======  ========  ==================================

Run r33's patch copied the whole read-data cones, since C1's bar treats a
net that is 1 in fewer than 32 of the random values, such as a register
address decode, as unmatched. Run r34 lowered the bar to 8 events, and
every match that the patch uses was still proved; its patch kept C1's
decodes and old next-state nets, 14 copied gates and 3 resubstitutions
(OR2 of an old next-state net and one other C1 net), which the map made
27 gates. A bar of 3 or 1 event gave the same patch.

The router does not judge every rule against wiring held as special
nets. On run r34's splice, sign-off's routing check (``--only
routing``) found 14 corner-spacing markers on M3 and M4 and no open, and
the router's own check listed 173 markers, 159 of them faults of the
wiring's form (dead ends, overlaps, opens and ties) at stubs that join a
net's old wiring away from its ends. From run r35 on, a net that loses a
pin is routed again up to M4 and joined at each of its V4 vias, and each
round of routing that leaves rule markers is routed again with keep-outs
at them. Run r35 closed in four rounds and run r36 in three.

Run r37 mapped the patch with ABC onto the spare gate types for the least
delay, each leaf arriving at its logic depth in C1's netlist and each port
14 levels late for its input delay, so that C1's late nets would enter the
patch near its outputs. The map took 32 gates, more of them NAND2 and
inverters, onto 44 spares in seven groups. Its first round left 21 rule
markers, and the second round's route, with their keep-outs, stopped at 2
violations, so the run was not timed. The change to the map was not kept.

Runs r38 to r51 changed how the patch keeps C1's logic, how the map
places it and how the rounds treat markers. In run r36 the read address
reached the flop of read bit 2 through C1's decode and four spares in
three groups. From run r38 the patch gives a changed register a form that
keeps C1's logic (the specification, section 9.6): read bit 2 takes C1's
next state OR (SAT_MASK AND the read handshake AND the CTRL decode),
the mask copies KEEP_VECTOR's next-state logic, and from run r45
``errors[4]`` keeps C1's gates and reads sat_taken OR SAT_MASK at pin A1
of ``c1_eco_g53``. Each form is proved against the new netlist before it
is used; a form without its decode term was seen to fail the proof. The
patch fell from 27 mapped gates to 18, all of the read-data and mask
logic in group 5, the gate of ``errors[4]`` in group 23 and the mask's
buffer chain through group 14.

From run r39 the map uses no TIEHI spare, since sign-off counted the two
of run r36 as added cells. An input may drive two pins of a larger
master in their place. Gates that fewer masters can take are placed
first, and gates are then moved and swapped among the spares while that
shortens the estimated wiring. Run r38's route stopped at 3 violations
at group 33, beside an SRAM, and run r44, which used group 24 between
the M3 straps beside the error register, still held 12 to 35 violations
after 46 of its 64 iterations, so group 24 stays out. Where r44's
violations lay was not read.

The keep-out rounds failed in four ways. A keep-out with its 0.05 um
margin closed the way into a spare's pin (r39), a keep-out on a marker at
a changed cell closed a pin of that cell (r45), a keep-out shorted a tie
net routed again (r41, r48), and a marker of minimum area on the M4
landing of a V4 via could not be mended by a keep-out (r49, r50). From
run r51 a marker at a cell whose pins change, or that stands on a net
routed again, and a marker of minimum area, route the held nets that it
names again instead of a keep-out, and a net routed again keeps the M4
wires that its V4 vias land on.

3 Map of run r51
================

The patch adds ``u_axil_regs.sat_mask`` and changes the next state of
``s_axil_rdata`` bits 2, 9, 14 and 15, and the input of
``u_sequencer.errors[4]``'s logic at pin A1 of ``c1_eco_g53``. Its 18
gates, the flop and four buffers take 23 spares in three groups, as the
table below gives. No TIEHI spare is used, and the inputs that a spare
does not need keep their tie-low nets or are joined to a used input.

=============================  ==============================  ==================================
Function                       Spares                          Masters
=============================  ==============================  ==================================
``sat_mask`` flop              c1_spare_5_5                    SDFHx1
mask next state, true mask     5_7, 5_14, 5_17, 5_18           INVx1, NOR2x1, AOI22x1 (as INV),
                                                               AOI22x1
read bit 2                     5_8, 5_11, 5_12, 5_13, 5_21,    INVx1, NAND2x1 (3), AOI21x1 (as
                               5_22                            INV), OAI21x1
read bit 9                     5_16, 5_19, 5_24                NOR2x1, OAI22x1 (as INV), BUFx2
read bit 14                    5_15, 5_9                       NOR2x1, INVx1
read bit 15                    5_20, 5_10                      OAI22x1 (as NOR2), INVx1
mask to ``c1_eco_g53``/A1      5_23, 14_24, 23_17, 23_22,      BUFx2, BUFx2, AOI22x1 (as NAND2),
                               23_23                           OAI21x1 (as INV), BUFx2
=============================  ==============================  ==================================

The mask's flop takes clock from ``clknet_leaf_2_ctl_clk``, the leaf of
the register block's own flops, and stands in chain 15 after
``u_axil_regs.clear_pulse[4]`` and ahead of ``s_axil_rdata[0]``, whose
scan input it drives through the buffer 5_23. Group 5 lies 17 to 28 um
from the register block's flops and holds 19 of the 23 spares; group 14
carries the mask's buffer chain, and group 23, about 30 um from
``c1_eco_g53``, the gate that ORs SAT_MASK with sat_taken.
``runs/c2_spares.csv`` (``make c2-spare-table``) gives every group's free
cells for the next fix: group 5 keeps only its second scan flop and its
TIEHI free, and the other 52 groups are whole.

4 Masks and nets of run r51
===========================

51 nets changed their wiring: 23 new nets, 11 nets of C1 that gained a
pin and kept all their wiring with a stub added, and 17 nets routed again
below V4 (the tie nets of used spares, the old next-state nets of bits 2,
9, 14 and 15, the scan link of ``clear_pulse[4]``, ``net226491``, which
left pin A1 of ``c1_eco_g53``, and ``net226505``, which a rule marker at
that cell named). Five of the 51 have wiring from V4 up, and all of it
stands as it was. The table below gives the wiring statements of C1's
DEF taken away and added, by layer (``eco/mask_diff.py``, which fails on a
change on a held layer).

=====  =====  =======
Layer  Added  Removed
=====  =====  =======
M1     141    122
V1     141    122
M2     963    457
V2     481    158
M3     1162   339
V3     270    46
M4     415    68
=====  =====  =======

M1 and V1 change through the vias that reach the cells' M1 pins. V4 to
M7 and the supply wiring are unchanged. ``make c2`` counted 0 instances
added, removed, resized and moved against C1 (``build/c2/counts.rpt``).
The stage's own check of the spliced layout found no rule marker and 39
faults of the wiring's form, and no antenna violation.

5 Timing of run r51
===================

The stage times the patch's paths at SS for setup and at FF for hold with
10 ps of hold uncertainty. The worst setup is +71.7 ps, on read bit 9,
where C1's next state passes two spares and a buffer:

.. code-block:: text

   _106253_/Y (AO22x1_ASAP7_75t_R)         1687.0 ^   4.3 fF, 71.5 ps slew
   c1_spare_5_16/Y (NOR2x1_ASAP7_75t_R)    1731.8 v
   c1_spare_5_19/Y (OAI22x1_ASAP7_75t_R)   1757.9 ^
   c1_spare_5_24/Y (BUFx2_ASAP7_75t_R)     1804.6 ^
   u_axil_regs.s_axil_rdata[9]/D           1807.9 ^
   slack (MET)                               71.7

The worst hold is +23.2 ps, from ``s_axil_wdata[2]`` through 5_18 and
5_14 to the mask's flop. The path through ``c1_eco_g53`` to ``errors[4]``
is C1's and unchanged, and the mask's own path to pin A1 has 144.6 ps of
setup. The whole design reads -3.4, +83.7 and +119.5 ps of setup at SS,
TT and FF and +9.4, +11.0 and +3.4 ps of hold with 10 ps of uncertainty,
C1's figures in the same flow.

Seven nets exceed 90 ps at SS, one of them 120 ps:

=======================  ========  ==========================================
Net                      Slew      Cause
                         (ps)
=======================  ========  ==========================================
``net226491``            155.5     sat_taken's BUFx5, now 70 um to group 23
                                   instead of 50 um to c1_eco_g53
``_020323_``             114.1     C1's INVx1 of the address decode, 26 um
                                   to group 5
``_067226_``             99.9      C1's AND3x1 write enable, 26 um to group 5
``_020367_``             97.7      C1's next state of bit 15, 26 um to group 5
``net198323``            92.1      C1's INVx1 of the address decode, 26 um
                                   to group 5
``c2_eco_n17``           92.0      spare INVx1 to read bit 14's flop, 26 um
``c2_eco_n15``           90.7      spare INVx1 to read bit 15's flop, 28 um
=======================  ========  ==========================================

An x1 RVT cell at SS reaches 90 ps at about 5.8 fF (the Liberty's
tables), about 22 um of wire with its pins, and no spare group lies
nearer than 25 um to the register block's decode gates. Group 5's two
buffers serve the mask's chain and read bit 9.

6 Sign-off of run r51
=====================

``make signoff-level-c2`` ran sign-off's whole check set on run r51's
layout at 4 jobs, from 09:24 to about 10:20 UTC, and then C2's own
checks. Sign-off passed 29 checks and failed two, electrical and record
(three were not applicable). Record stops with an error because
``runs/signoff.csv`` has no row for ``gemv_slice_c2`` before a run with
``--record``. The own checks passed 9 of 9, among them the scan chains
(``check-scan``, with the mask's flop in use), the pin order against C1's
673 pins, the supply shapes (0 differences) and the spare table.

The table below gives C2's figures against C1's recorded sign-off
(release 1.2).

=======================  ===========  ===========
Figure                   C1 (r32)     C2 (r51)
=======================  ===========  ===========
Setup slack, worst (ps)  +5.6         +5.6
Hold slack, worst (ps)   +0.6         +0.6
Power (mW)               291.1        291.1
Worst drop (%)           1.26         1.26
Cells added, removed,    n/a          0, 0, 0, 0
resized, moved
Nets rerouted            n/a          51
=======================  ===========  ===========

The frozen check passed all 14 items: ports, pins, pin order, outline,
placement, base layers, the clock tree with ``c1_spare_5_5`` excepted,
and each of V4, M5, V5, M6, V6 and M7 unchanged. Equivalence of the final
netlist with the synthesized one, the RTL check, LVS, routing, DRC, the
bench on both netlists and the mutants passed.

Electrical failed on slew at 90 ps: 16 pins over at SS in each mode and
2 at TT and FF. These lines from its report at SS, func, give the nets:

.. code-block:: text

   c1_spare_23_22/A1     0.090000    0.333265   -0.243265 (VIOLATED)
   load_slew230377/Y     0.090000    0.126051   -0.036051 (VIOLATED)
   c1_spare_5_13/A       0.090000    0.108544   -0.018544 (VIOLATED)
   c1_spare_5_20/A2      0.090000    0.098826   -0.008826 (VIOLATED)
   c1_spare_5_18/B1      0.090000    0.096885   -0.006885 (VIOLATED)

``net226491`` (from ``load_slew230377``) is the only net over at TT and
FF. Sign-off read it at 333 ps against the stage's 155.5 ps. The net left
pin A1 of ``c1_eco_g53`` and was routed again below V4 to the spare
``c1_spare_23_22``, and since V4 is held, its wiring could reach its M6
and M7 run only through its two V4 vias. The one beside ``c1_eco_g53``
was not reached, so 124 um of M2 to M4 run beside the upper wiring from
``load_slew230377``. The other three nets are C1's x1 nets that now reach
group 5. ``signoff/pending`` lists the four with these figures.

The peak resident memory of the sign-off and its tools was 25.86 GB
(``build/signoff_peak_c2.txt``), over half of the machine's 47 GB, so
``make signoff`` runs one level at a time.

7 Runs r52 to r55, not kept
===========================

Runs r52 to r55 were routed in a scratch folder from the committed map
with two changes: an input that drives two pins of a larger spare counted
as 3 um of wire, and a larger spare in place of an inverter counted 30%
of its output net. In r52 the kept V4 vias of a net routed again formed
one pin. In r53 to r55 a net left with its driver kept its wiring less
what lay within 1 um (r53) or 0.1 um (r54, r55) of the pin it lost, and a
net that lost pins and gained none was held where what stayed still
joined every pin left. In each, the route of ``net226491`` again ran the
whole way from ``load_slew230377`` (209.6 to 215.9 um), so the landing
beside ``c1_eco_g53`` cannot be reached with the wiring around it held,
and the tie nets of group 5 lost their joins and were routed again. A
trial of group 24 with these changes (r56) still held 11 router
violations after 10 iterations, shorts among group 24's tie nets and to
VDD, and was stopped. A hand-made patch that ORed the mask in at pin B
of ``c1_eco_g53`` instead, reading the reset level from
``rebuffer198312`` beside group 23, crashed the router with a
segmentation fault in its first round while it routed ``net198295``
again. None of these changes is committed.

8 Open
======

- The four nets of section 6 stay over 90 ps. ``net226491`` needs a
  reading point that the router can reach with V4 held, or the spare
  that reads it nearer its driver, and the group-5 nets need a driver
  nearer than group 5 allows.
- The recorded run and the release run of all five levels, and release
  1.3, wait for C2 to pass.
