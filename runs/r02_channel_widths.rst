.. ======================================================================
.. r02_channel_widths.rst    logic channel widths from the netlist
.. ======================================================================

===================================
Run r02: Channel Widths of the Plan
===================================

1 Cause
=======

The floorplan shares the width left between the eleven macro columns among
the logic channels, in proportion to the cell area that each channel holds.
The first plan assigned cells to channels by their instance names. Synthesis
names registers after their module (``g_lane[3].u_lane...``), but every gate
gets a bare number (``_115107_``), so all gates fell to the center channel.
The lane channels then stood at their least width while the center channel,
which holds the smallest logic, took the rest.

2 Fix
=====

Registers and macros keep the region of their name. Each unnamed gate takes
the region of the nearest named instance along the netlist, by a breadth-first
search over nets of up to 64 pins, so that clocks, resets and broadcast nets
do not carry one region into another. The plan printed these lines:

.. code-block:: text

   floorplan: core 324.00 x 218.16 um, cells 13694 um2, macros 30899 um2, spine 50.2 um
   floorplan: lanes01   22.59 um  logic     3102 um2
   floorplan: center    14.38 um  logic      988 um2

3 Figures
=========

The table below compares both assignments on the synthesized netlist of run
r05, with the same outline and settings.

===========  ======================  ======================
Channel      By name: logic, width   By netlist: logic, width
===========  ======================  ======================
act          86 um2, 14.4 um         168 um2, 14.4 um
lanes01      999 um2, 14.4 um        3,102 um2, 22.6 um
lanes23      1,000 um2, 14.4 um      3,032 um2, 22.2 um
center       9,380 um2, 46.4 um      988 um2, 14.4 um
lanes45      1,000 um2, 14.4 um      3,011 um2, 22.2 um
lanes67      1,000 um2, 14.4 um      3,034 um2, 22.2 um
===========  ======================  ======================

The widths by name were taken from the plan alone, with no placement, so no
timing of that plan was measured. The center and activation channels stay at
the least width of 14 um, which leaves room for the table store's and the
activation buffer's macro pins. Whether 14 um routes is judged by the router,
which was not run.
