.. ======================================================================
.. c2_eco.rst    revision C2 by a metal-only ECO on C1 (r33 to r37)
.. ======================================================================

===============================================
Runs r33 to r37: Revision C2 by metal-only ECO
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

The runs are not closed. Run r36 meets the router's rules and holds every
layer from V4 up, but misses setup at SS by 367.2 ps on the read data's
bit 2 and leaves 30 nets over the 90 ps transition limit. No whole
sign-off has been run on C2.

2 Runs
======

The table below gives the stage's figures at the end of each run: the
patch's worst setup at SS and hold at FF with 10 ps of uncertainty, the
rule markers of the router's check on the spliced layout, and the nets
over 90 ps at SS.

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

3 Map of run r36
================

The patch adds ``u_axil_regs.sat_mask`` and changes the next state of
``u_sequencer.errors[4]`` and of ``s_axil_rdata`` bits 2, 9, 14 and 15. Its
27 gates and the flop take 36 spares in four groups, 6 of them buffers on
long nets, as the table below gives. Two TIEHI spares hold tied inputs
high, and one OAI22 and one AOI21 keep inputs on their tie-low nets.

======================  =====  ============================================
Spare master            Used   Groups
======================  =====  ============================================
SDFHx1                  1      5 (``c1_spare_5_5``, the mask)
INVx1                   7      4, 5, 23
NAND2x1                 5      4, 5
NOR2x1                  5      5, 23
AOI21x1                 2      5, 14
AOI22x1                 5      4, 5, 23
OAI21x1                 2      5, 23
OAI22x1                 1      5
BUFx2                   6      4, 5, 14, 23
TIEHIx1                 2      5, 23
======================  =====  ============================================

The mask's flop takes clock from ``clknet_leaf_2_ctl_clk``, the leaf of
the register block's own flops, and stands in chain 15 after
``u_axil_regs.clear_pulse[4]`` and ahead of ``s_axil_rdata[0]``. Group 5
lies 15 to 27 um from the read-data flops (Manhattan distance) and holds
19 of the cells; groups 4 and 14 are about 50 um from them, and group 23
serves ``errors[4]``. Group 24 is left out (section 2). ``build/c2/map/map.rpt``
lists every spare with its place and function.

4 Masks and nets of run r36
===========================

84 nets changed their wiring: 36 new nets, 27 nets of C1 that gained a
pin and kept all their wiring with a stub added, and 21 nets that lost a
pin (tie nets of used spares, the old next-state nets and the split scan
link), routed again up to M4. Ten of the 84 have wiring from V4 up, and
all of it stands as it was. The table below gives the wiring statements
of C1's DEF taken away and added, by layer (``eco/mask_diff.py``, which
fails on a change on a held layer).

=====  =====  =======
Layer  Added  Removed
=====  =====  =======
M1     192    164
V1     192    164
M2     1869   643
V2     1030   230
M3     2240   479
V3     424    53
M4     653    90
=====  =====  =======

M1 and V1 change through the vias that reach the cells' M1 pins, which
are counted on both of their layers. V4 to M7 and the supply wiring are
unchanged.

Sign-off's frozen check on run r36's DEF (``--only frozen``) passed 12 of
its 13 items: ports, pins, pin order, outline, placement, base layers and
each of V4, M5, V5, M6, V6 and M7 with 0 changes. It failed clock_tree on
``c1_spare_5_5``, the mask's flop, which moved from its tie cell to
``clkbuf_leaf_2_ctl_clk``, and which the except list now names. It gave
``cells_added`` 2, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0, and ``nets_rerouted`` 84, as section 4 counts them. No
component of C1's DEF is added: the check counts a cell with a connected
signal pin as added, and the two are the TIEHI spares whose outputs the
map took for tied-high inputs (c1_spare_5_25 and c1_spare_23_25), which
had no net in C1 (the runs record, revision C1 ECO, section 6.2).

Sign-off's routing check on the same DEF (``--only routing``) passed all
6 of its items: the router checker's rules with no marker, and the trace
of the metal with no open, no short and nothing outside the die. The
layout tool's own check lists 52 faults of the wiring's form on the
spliced nets, which the stage reports and does not stop on (section 2).

5 Timing of run r36
===================

The crossing from the mask to ``errors[4]`` meets with 119.0 ps at SS.
The read data's bit 2 misses by 367.2 ps, on a path from
``s_axil_araddr[2]`` through C1's read decode, which reaches the patch
131 ps before the end of the cycle, and four spares in groups 14, 5 and 4:

.. code-block:: text

   _106236_/Y (AO332x2_ASAP7_75t_R)        1753.8 v
   c1_spare_14_21/Y (AOI21x1_ASAP7_75t_R)  1816.6 ^
   c1_spare_14_23/Y (BUFx2_ASAP7_75t_R)    1875.9 ^
   c1_spare_5_22/Y (OAI21x1_ASAP7_75t_R)   1973.7 v   17.1 fF, 199.6 ps slew
   c1_spare_4_17/Y (AOI22x1_ASAP7_75t_R)   2153.8 ^   13.4 fF, 241.7 ps slew
   c1_spare_5_7/Y (INVx1_ASAP7_75t_R)      2251.7 v
   data required time                      1884.5
   slack (VIOLATED)                        -367.2

The whole design reads -367.2 ps at SS, -18.2 ps at TT and +119.4 ps at
FF for setup, and +9.4, +11.0 and +3.4 ps for hold with 10 ps of
uncertainty (C1: -3.4 ps setup at SS and +3.4 ps hold at FF in the same
flow). 30 nets exceed 90 ps at SS, 20 of them 120 ps. The worst are nets
of C1 that a stub now carries to a far spare, and spares that drive
across groups, as these lines of the stage's report show:

.. code-block:: text

   Pin                                    Limit    Slew   Slack
   c1_spare_23_18/A2                      90.00  327.88 -237.88 (VIOLATED)
   u_sequencer.pulse_prev[5]$_DFF_P_/QN   90.00  310.69 -220.69 (VIOLATED)
   c1_spare_4_17/B1                       90.00  290.56 -200.56 (VIOLATED)
   c1_spare_5_22/Y                        90.00  279.87 -189.87 (VIOLATED)
   _106217_/Y                             90.00  249.61 -159.61 (VIOLATED)

``pulse_prev[5]``, an SDFHx1 at (195.4, 32.9) um, now also drives
``c1_spare_23_18`` at (203.0, 91.8) um in group 23, and ``_106217_``, an
INVx1 of C1's read decode at (184.9, 6.2) um, drives spares in group 4,
about 50 um away.

6 Open
======

The following is not done and goes to the next runs.

- The read-data bits need the patch in the form ``old next state OR
  (handshake AND select AND field)``, two or three gates behind C1's
  decode, which the patch finds for bits 9, 14 and 15 but not for bit 2,
  whose new term holds the mask, a new register.
- A gate that must stand more than 20 um from its loads needs a buffer
  spare within 10 um, and only two stand in each group.
- Group 24 lies 16 um from ``errors[4]`` and was left out before the
  keep-out rounds existed. It can be tried again.
- The frozen table's except list, ``make lec_c2``, the spare table, the
  picture and the whole sign-off wait for a closed layout.
