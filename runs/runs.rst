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
uses 5 ps of uncertainty. Overflow is the total of a trial global route on
the placed design, in tracks, which was not run for r03 and r04. Area is
that of the standard cells, taps included at placement, and cells counts the
logic cells without taps. Macros are left out of both.

=====  ==========  =======  ========  =======  ========  =====  =========  =======
Run    Stage       WNS      TNS       Hold     Overflow  DRC    Area       Cells
                   (ps)     (ps)      (ps)                      (um2)
=====  ==========  =======  ========  =======  ========  =====  =========  =======
r01    synthesis   -669     n/a       n/a      n/a       n/a    11,705     81,445
r03    placement   -27.8    -117.6    +29.1    n/a       n/a    17,146     129,634
r04    placement   +13.8    0         +27.3    n/a       n/a    17,899     131,235
r05    placement   +4.8     0         +27.0    0         n/a    18,003     132,177
=====  ==========  =======  ========  =======  ========  =====  =========  =======

Run r01 synthesized the RTL while the lane arithmetic was still being
pipelined, and its WNS is the synthesis estimate of the miss. Its area is by
Liberty. Runs r03 and r04 used the RTL just before its last control changes.
Run r05 used the current RTL, whose synthesis gave 97,834 cells (97,790
standard cells and 44 macros) and 43,965 um2 by Liberty, of which the macros
take 30,271 um2. No run has reached routing yet, so no DRC count exists.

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
=========================  ==================================================

The placed layout of run r05 is shown in ``r05_placed.png``.
