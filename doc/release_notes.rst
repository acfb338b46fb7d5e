.. ======================================================================
.. release_notes.rst    releases 1.0 to 1.2 of the GEMV slice, and C3
.. ======================================================================

==============================
GEMV Slice Release Notes
==============================

Revision C3 follows release 1.2 and is not part of a release yet. It
carries C1's function with the START mend of the specification, sections
3.4, 4.1 and 7.2, and is laid out anew on C0's floorplan (section 9.7).
Its sign-off is in the runs record, revision C3. It holds none of C1's
spare cells, and it reads REVISION 0x00 as A0 to C1 do, so software
cannot tell it from them. The known limits of release 1.0 list the faults
that it mends, which A0 to C2 keep.

1 Release 1.2
=============

Release 1.2 adds revision C1 to the three revisions of release 1.1, which
are unchanged: A0, B0 and C0 rebuild from an empty build folder to the
final DEF files of release 1.1, equal by sha256, and A0's stage stamps
equal those of release 1.0 (``make a0-stamps``). All four were signed off
by ``make signoff`` from a clean checkout, recorded at commit ba89aca from
an empty build folder and with the release bars on the same build at
commit 431c8e8 (the runs record, sign-off of release 1.2).

==========  ==========================================================
Revision    Contents
==========  ==========================================================
A0          the routed layout of run r16, as in release 1.0
B0          A0's layout after its ECO, as in release 1.0
C0          the routed layout of run r22, as in release 1.1
C1          C0's routed database after a functional ECO, run r32: the
            sticky ``SATURATED`` bit (STATUS bit 12) and 1,350 spare
            cells in 54 groups, with 631 instances added (0.459% of
            C0's logic cells) and none resized
==========  ==========================================================

C1's views are built by ``make views`` beside those of the other three.
Its pins are C0's (``doc/pin_order_c0.csv``), and the integration notes
give its new STATUS bit, its spares, its clock arrivals, power and drop
(section 8).

2 Changes since release 1.1
===========================

- STATUS bit 12, ``SATURATED``, is new in C1 (the specification, section
  4.5; the GEMV Slice Interface, sections 2.2 and 3.2). It is set by the
  handshake of a result beat that carries a saturated result, is cleared
  by writing 1 and by a core reset, and a read taken two core edges after
  the beat sees it.
- The frozen RTL, the model and the locked testbench are unchanged. C1's
  RTL, model and bench are patches in ``eco/c1/`` that ``make c1-src``
  applies to copies under ``build/c1/src/``.
- C1 is made by ``make c1`` on C0's final database (the specification,
  section 9.5; the runs record, revision C1 ECO). The patch reuses nets of
  C0 where their function is proved equal to the new synthesis, and
  places each new flop at its driver on the nearest leaf of its siblings'
  clock tree, stitched into the chain there.
- The spare groups, their derivation and their table are in the
  specification, section 9.5, and ``runs/c1_spares.csv``.
- ``make signoff`` rebuilds and signs off all four revisions and runs the
  own checks of each. Parallel make is supported from ``-j 2`` to
  ``-j 8``, and the GDS rules take content stamps; ``make gds-digests``
  gives a digest of each GDS file without its dates.
- The design review adds the review of the C1 plan (section 6), and C0's
  sign-off record names its worst paths.

3 Known limits of release 1.2
=============================

- C1's hold margin is thin: +0.6 ps at FF with 10 ps of uncertainty, on
  a scan link that the ECO made from the result packer's new register
  ``sat_taken`` into lane 6's accumulator (the runs record, revision C1
  ECO, section 4).
- 533 of C1's 631 added instances are repair buffers around lane 7's and
  lane 0's flag paths, which use most of the 0.5% budget. A later fix by
  ECO has about 56 instances left under it.
- Two edge cases of bit 12 are not tested: a saturated beat at the last
  edge before a core reset clears the bit, and a write of 1 just before a
  ctl reset (the verification plan, section 6.4).
- One mutant of C1's control logic survives (19 of 20 caught), in an
  output that the interface leaves undefined while its valid is low.
- The known limits of releases 1.1 and 1.0 below hold for C1 as well.

4 Release 1.1
=============

Release 1.1 adds revision C0 to the two revisions of release 1.0, which
are unchanged: A0 and B0 rebuild from the same stage inputs, and their
stage stamps equal those at release 1.0's commit 82ff233 (``make
a0-stamps``). All three were signed off by ``make signoff`` from a clean
checkout, recorded at commit ec9782d and with the release bars at commit
dabcf9d (the runs record, C0 sign-off).

==========  ==========================================================
Revision    Contents
==========  ==========================================================
A0          the routed layout of run r16, as in release 1.0
B0          A0's layout after its ECO, as in release 1.0
C0          the same RTL on a die of 317.52 x 213.84 um (67,898.5 um2,
            7.0% under A0), laid out to B0's limits: the routed layout
            of run r22
==========  ==========================================================

C0's views are built by ``make views`` beside A0's and B0's, and its pin
table is ``doc/pin_order_c0.csv``. The integration notes give its
outline, pin spans, clock arrivals and drop (section 7).

5 Changes since release 1.0
===========================

- C0 is built by ``make c0`` from settings and scripts of its own
  (``flow/c0/``), synthesized with B0's constraints, and checked by
  ``make own-checks-c0`` and ``make lec-c0``.
- C0's macros keep a halo of 2.0 um on their pin edge and 0.27 um on the
  others, and its center channel is 2 um wider (the specification,
  section 9.4).
- C0's hold repair may take the delay cells, and its scan chains are
  stitched again by clock-tree leaf after the tree is built. Its hold
  cells take 1.52% of the cell area, against 4.39% in A0.
- C0's route stage aims ctl_clk at a separate offset for each corner.
- The design review adds the review of C0's floorplan (section 5).
- The routed picture of run r08 is named after its run.

6 Known limits of release 1.1
=============================

- C0's layout holds 4.7% more standard-cell area than A0's (18,994 um2),
  at 76.5% utilization after layout. Its ``scan_en`` tree, the buffers on
  the full-adder outputs and the repeaters of the index write bus were
  not reduced (the runs record, cells added in C0).
- C0's spine is 37.2 um high, and its routed wires take up to 74% of its
  M4 and M6 tracks at one cut, against 60% in A0 (design review, C0-2).
- The known limits of release 1.0 below hold for C0 as well.


7 Release 1.0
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

8 Changes since the first sign-off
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

9 Known limits of release 1.0
=============================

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
- A started matrix can hang with BUSY set. Its vector is judged against
  COLS as the register holds it when the tlast beat is taken, so a ctl
  reset or a write of COLS while BUSY, before the vector has ended, sets
  ERR_VEC_LEN and leaves VEC_READY clear, and the matrix waits until COLS
  is written back and the whole vector is sent again, or the core is
  reset. A START taken at the third ctl_clk edge with ``ctl_rst_n`` low
  captures the cleared registers (ROWS = 0, COLS = 0), takes every index
  beat with ERR_IDX_LAST and gives no result until a core reset. Both
  hold in every revision from A0 to C2 and are mended in C3 (the
  specification, sections 3.4, 4.1 and 7.2).
