.. ======================================================================
.. release_notes.rst    release 1.0 of the GEMV slice
.. ======================================================================

==============================
GEMV Slice Release Notes
==============================

1 Release 1.0
=============

Release 1.0 delivers two revisions of the hardened ``gemv_slice`` in
ASAP7 at 1.41 GHz, both built from the RTL frozen at commit 24f7d24 by
``make signoff`` from a clean checkout. Both passed the whole sign-off with
the release bars at commit 1063abd (the runs record, run r16).

==========  ==========================================================
Revision    Contents
==========  ==========================================================
A0          the routed layout of run r16: 44 SRAM macros, 132,942 placed
            cells, hold met with 5 ps of uncertainty and transitions
            under 120 ps
B0          A0's routed layout after a scripted ECO (``make b0``), which
            meets hold with 10 ps of uncertainty and transitions under
            90 ps, with 15 instances added and 33 resized (0.033%)
==========  ==========================================================

The views of each revision (GDS, LEF, Liberty at SS, TT and FF, logic and
physical netlists, SPEF and SDC) are built by ``make views``, and the pin
order table is ``doc/pin_order.csv``. The integration notes describe
them, with the SRAM power assumption, the IR-drop split and the clock
arrivals.

2 Changes since the first sign-off
==================================

The first signed-off layout was run r10. Release 1.0 differs from it as
follows:

- Timing-driven placement leaves buffering to repair, which took about
  8,300 cells off the layout (132,942 placed cells against 141,250).
- ctl_clk's delay chain is aimed 6 ps later than core_clk in the flow,
  because sign-off's timer reads it earlier, and the route stage corrects
  it on extracted wires and stops above 20 ps. Sign-off reads ctl_clk
  within 17.5 ps of core_clk at every corner, against 22.1 ps at FF before.
- Hold repair on the crossings between the two clocks keeps 8 ps more
  margin in the route stage.
- Revision B0, its constraints, its sign-off configuration and its own
  checks are new, and so are the hand-off views and the pin order table.
- Every own check has a planted fault that sign-off's faults check
  catches.

3 Known limits
==============

- The SRAM model is abstract and typical only, so the SRAMs' timing, power
  and the IR drop are estimates.
- The synthesized netlist has 97,790 standard cells, 19% over the
  estimate of 82,000, with eight lanes kept for the chip's index
  bandwidth.
- The register tree's mean insertion delay is about 565 ps at SS, because
  a delay at its root lets the SRAMs lead their input registers. Two
  structures that shared the trunk were tried and did not keep the lead.
- Two mutants survive, both in outputs that the interface leaves
  undefined while their valid is low.
