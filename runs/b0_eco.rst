.. ======================================================================
.. b0_eco.rst    revision B0 by an ECO on A0's routed layout
.. ======================================================================

================================
Run b0: Revision B0 by ECO on A0
================================

1 Cause
=======

Revision B0 keeps A0's RTL, floorplan, grid and clock trees, and tightens
two limits: hold is met with 10 ps of uncertainty (A0: 5 ps) at every
corner and mode, and transition on data nets stays at or under 90 ps
(A0: 120 ps) at every corner. Its constraints are
``constraints/gemv_slice_b0_func.sdc`` and
``constraints/gemv_slice_b0_shift.sdc``, which read A0's common file and
then set those two values. The ECO was first written and tried on run
r10's layout, and this record gives its run on run r16, the layout of
release 1.0.

A0's routed layout was first timed on B0's constraints with its own
extracted parasitics, one mode and corner a session
(``make b0-violations VIOLATIONS=a0``, script ``eco/violations.tcl``).
The table below gives the misses by class.

=================  ====================  =====  =====  =====
Check              Class                 SS     TT     FF
=================  ====================  =====  =====  =====
Hold, func         any kind              0      0      0
Hold, shift        any kind              0      0      0
Hold under 3 ps    scan link, func       0      0      1
Transition         long wire, func       9      5      5
Transition         long wire, shift      9      5      5
=================  ====================  =====  =====  =====

No hold end missed. The one end under 3 ps is a scan link into the table
store at FF (``u_table_store.reload_data[114]``, SI, +0.75 ps). The index
unpacker, the port registers and the SRAM read data had no end under 3 ps.
The nets over 90 ps are driven by repair buffers that reach loads far
apart:

.. code-block:: text

   slew      108.41  long wire        top        load_slew132805/Y (BUFx16f_ASAP7_75t_L, 3 loads)
   slew      104.85  long wire        top        load_slew132928/Y (BUFx12f_ASAP7_75t_SL, 3 loads)
   slew      104.26  long wire        top        load_slew125229/Y (BUFx12f_ASAP7_75t_L, 4 loads)
   slew       94.31  long wire        top        _123450_/Y (CKINVDCx20_ASAP7_75t_L, 2 loads)
   slew       93.39  long wire        top        load_slew131177/Y (BUFx5_ASAP7_75t_R, 2 loads)

The script names every net that is no SRAM output, port, clock or net of
16 loads or more a long wire. The ECO then splits them by cause, driver or
wire, from the slew at the driver's pin against that at the loads.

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

The transition fixes aim at 81 ps, 10% under the limit, because on run
r10 sign-off's own extraction read two nets at 90.6 and 90.3 ps that the
ECO's extraction put under 90. The changed cells are legalized with the
rest locked, and their nets are routed again within an incremental global
route. The nets are extracted, and a round repeats while any net is over
81 ps or any hold end is under 3 ps, up to six rounds:

.. code-block:: text

   round 1: 38 nets over 81.0 ps, 1 hold ends under 3 ps
   round 1: 35 cells changed, 88 nets routed again
   round 2: 12 nets over 81.0 ps, 0 hold ends under 3 ps
   round 2: 8 cells changed, 20 nets routed again
   after round 5            0 nets over the transition limit

With three rounds, as on run r10, two nets were left at 112.9 and
92.4 ps. A flop of the table store that was resized for its own output
loads the scan output of the flop before it more, so each round moved the
miss one link along the scan chain; the fifth round ended it. Three nets
stay between 82 and 90 ps because their drivers (FAx1 twice, and a
CKINVDCx14) have no larger size.

3 Changes Against A0
====================

``eco/count.py`` compares the components of A0's and B0's DEF files, fill
left out. The budget is 3% of A0's routed instances. Both bases are given,
all instances without fill (logic cells, taps, tie cells and the 44
macros) and the logic cells alone:

==================================  ==========
Figure                              Count
==================================  ==========
A0 instances without fill           144,694
A0 logic cells                      132,917
Instances added                     15
Instances resized                   33
Instances removed                   0
Start instances moved               24
Added or resized, all instances     0.033%
Added or resized, logic cells       0.036%
==================================  ==========

The added cells are 14 repeaters (``b0_repeater*``) and one hold buffer
(``hold*``, which the hold-buffer check counts). The 24 moves are all
resized cells that legalization moved to fit, and they stand under
``[frozen] except`` in ``signoff/gemv_slice_b0.toml``, as ``make b0``
prints them. Most moved by a site or a row; the table store's
``sram_wdata`` flops moved furthest.

4 Figures
=========

The table below gives the flow's figures on its own extraction, from the
final stage's summary for A0 and from ``build/b0/summary.rpt`` for B0,
both read with B0's 10 ps of hold uncertainty. Setup is at SS with 21 ps.

================================  ==========  ==========
Figure                            A0          B0
================================  ==========  ==========
Setup WNS, SS (ps)                +11.0       +9.2
Setup WNS, FF (ps)                +116.7      +115.5
Hold WNS at 10 ps, SS (ps)        +9.6        +9.6
Hold WNS at 10 ps, TT (ps)        +8.1        +9.9
Hold WNS at 10 ps, FF (ps)        +0.8        +4.5
Nets over 90 ps                   9           0
SLVT share (%)                    6.7         6.7
Hold buffer share of area (%)     4.39        4.39
Router violations after fill      0           0
================================  ==========  ==========

After the ECO, ``make b0-violations VIOLATIONS=b0`` found no hold end
under 3 ps and no net over 90 ps in either mode at any corner.

5 Sign-off and Checks
=====================

The whole sign-off of B0 on run r16 passed (``runs/r16_signoff.rst``):
setup +7.5 ps at SS and hold +3.9 ps at FF with 10 ps of uncertainty, the
frozen check with the 24 listed moves, and equivalence with the
synthesized netlist and the RTL. ``make own-checks-b0`` passed 6 of 6,
among them the check that B0's supply shapes equal A0's (0 of 141,697
segments changed). A CI run on a clean clone of commit c380363 ran the ECO,
its gate, its equivalence with the RTL and its own checks after A0's flow,
and passed all 20 steps in 1,080 s of step time, while a sign-off shared
the machine. ``make b0`` took 71 s of that.

6 Not Checked
=============

The violation classes after the ECO were read with
``make b0-violations VIOLATIONS=b0`` on the flow's extraction only, and
sign-off's electrical check stands for its own extraction. The ECO's
equivalence to the RTL was proved by CI's ``make lec_b0`` and by
sign-off's equiv and rtl checks, not by a separate run on this build.
