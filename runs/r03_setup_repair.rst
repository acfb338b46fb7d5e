.. ======================================================================
.. r03_setup_repair.rst    setup repair at placement and the SLVT share
.. ======================================================================

==================================
Run r03: Setup Repair at Placement
==================================

1 Cause
=======

Timing-driven global placement and slew repair alone leave the lane
arithmetic short of the 709 ps period at the slow corner. The place log of
run r05 shows the state ahead of setup repair:

.. code-block:: text

   before setup repair: WNS -138.4 ps, TNS -13042.5 ps

The failing ends lie in the lanes' fused four-input sum, FP32 accumulation
and merge stages, which are each one cycle deep by the specification.

2 Fix
=====

The place stage runs setup repair after slew repair. SLVT cells are barred
everywhere else in layout and freed for this step alone, so that they land on
critical paths only.

The first trial (r03) freed SLVT with ``unset_dont_use *_ASAP7_75t_SL``. That
call also freed the SLVT copies of the cells that the flow bars for every
threshold (the smallest drive strengths, falling-edge scan flops, clock
gates), and repair filled the late paths with them. The flow now bars its
base list again right after freeing SLVT (r04). The scan flops themselves
are no longer barred in layout, so repair can size them.

3 Figures
=========

The table below gives the placed figures at the slow corner, with ideal
clocks, 5% derates and 21 ps of setup uncertainty. Runs r03 and r04 used the
RTL just before its last control changes (95,995 synthesized cells), r05 the
current RTL (97,834 cells).

==========================  ========  ========  ========  ========
Figure                      Before    r03       r04       r05
                            repair
==========================  ========  ========  ========  ========
Setup WNS (ps)              -138.4    -27.8     +13.8     +4.8
Setup TNS (ps)              -13,043   -117.6    0         0
SLVT share of cells (%)     0         22.0      7.7       8.0
Standard cells              n/a       129,634   131,235   132,177
Nets over 90 ps             n/a       0         0         0
==========================  ========  ========  ========  ========

The "before repair" column is r05's state ahead of setup repair. The worst
end after repair in r05 is ``g_lane[2].u_lane.u_sum4.lead_2[0]``, from
``u_sum4.row_sum_1[25]``, 20 cells deep, at +4.8 ps.

Run r05 also leaves ``scan_en`` free in layout, where r03 and r04 held it at
0, so that its net gets a buffer tree. The scan flops are then timed without
their scan enable held. On the same netlist and settings the worst slack
after repair fell from +11.2 ps (-103.8 ps before repair) with ``scan_en``
held at 0 to +4.8 ps free. Sign-off holds ``scan_en`` at 0 in ``func``.

4 Not checked
=============

These figures rest on placement estimates of the wires and on ideal clocks.
The clock tree, hold repair and extracted parasitics come in later stages and
will move them.
