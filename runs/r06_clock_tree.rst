.. ======================================================================
.. r06_clock_tree.rst    SRAM clock lead and the register tree delay
.. ======================================================================

=====================================
Run r06: SRAM Clock Lead at the Tree
=====================================

1 Cause
=======

The SRAMs need 50 ps of hold on every input, and the plan meets it by
skew: each SRAM is clocked at least 40 ps ahead of the registers that drive
its inputs at the fast corner. The stock tree balances the SRAM clock pins
against the registers, so the SRAMs came after them by the delay of their
gate and its buffer:

.. code-block:: text

   sram clock lead at the slow corner: -62.3 to -47.7 ps
   sram clock lead at the fast corner: -44.3 to -28.5 ps

A branch of its own from the clock port does not help by itself. Both trees
are limited by their wires over the 324 um core, and the branch that the
tree builder made for the 18 SRAM gates had the latency of the register
tree (294 to 307 ps at the slow corner), so the SRAMs still came 37 to 55 ps
late at the fast corner.

2 Fix
=====

The clock stage builds the register tree with the SRAM gates off it, then
the SRAM branch from the port. Buffers between the port and the register
tree's root then delay every register until the SRAMs lead by 50 ps at the
fast corner. One delay for all SRAMs let the bank gates, whose branch is
shorter than that of the activation and table gates, lead by up to 141 ps.
That much lead cost 205 ps of setup on the SRAM inputs and, at the slow
corner, where the tree is 1.7 times slower but the SRAM's typical view is
not, 133 ps of hold on the SRAM read data (7,092 hold buffers). Each gate
that leads by more than 15 ps beyond the 50 ps now gets delay buffers in
front of its clock pin.

Three smaller changes keep every clock pin under 60 ps at the slow corner.
Each SRAM clock pin has its own BUFx8 at the pin, since one buffer between
two stacked SRAMs gave 63 to 66 ps at the fast corner. The SRAM gates move
to the middle of their SRAMs and take the ICGx4 size. The tree builder gets
the slew limit on all clock paths, not on register pins alone.

ctl_clk has a tree of two levels and would run 240 ps ahead of core_clk.
A chain of LVT buffers after its port brings its mean arrival to that of
core_clk. The chain is cut where the worse corner is closest, because the
chain's delay is in cells and that of core_clk partly in wires.

3 Figures
=========

The table below gives the clock figures after the clock stage, on placement
estimates, for the stock tree and for this run.

================================  ==============  ==============
Figure                            Stock tree      r06
================================  ==============  ==============
SRAM lead, fast corner (ps)       -44.3 to -28.5  52.9 to 66.4
SRAM lead, slow corner (ps)       -62.3 to -47.7  92.3 to 114.9
core_clk mean latency, SS (ps)    about 350       549
core_clk skew, SS / FF (ps)       15 / n/a        11.7 / 15.8
ctl_clk mean, SS / FF (ps)        57 / 34         565 / 316
Clock pin slew, SS (ps)           n/a             48.9
Hold buffers, share of area (%)   n/a             1.73
================================  ==============  ==============

The register tree's delay is seven BUFx4 (94 ps at the fast corner), and
each bank gate has three more. The stock tree's column was measured
in a trial session, not by the flow.

4 Not checked
=============

The SRAM's view is typical only, so the read-data hold at the slow corner
and the lead at both corners rest on an estimate. The latency of 549 ps at
the slow corner has no common path with the SRAM branch, so its 5% on-chip
variation shows in the hold of the read data and the port paths, which
hold repair covers.
