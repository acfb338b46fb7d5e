.. ======================================================================
.. integration.rst    notes for integrating the GEMV slice
.. ======================================================================

==============================
GEMV Slice Integration Notes
==============================

1 Block
=======

The slice is one hardened block, ``gemv_slice``, with 44 fakeram_256x64
macros. Its outline is a rectangle with north and south as the long edges.
Signals use M1 to M7, and the supply pins lie on M7. M8 and M9 are left to
the top level. The ports and registers are defined in the GEMV Slice
Interface document, and the function in the GEMV Slice Specification.

2 Pins
======

The pin order is computed from the synthesized netlist by the floorplan
script of the flow (``flow/floorplan.py``), which writes it into the
floorplan stage's build folder. The table below gives each interface's edge
and span on the routed layout of run r09, whose die is 328.32 x 222.48 um.
Every bus runs in bit order from its lowest bit, followed by its control
pins.

===============================  =======  =====  ============================
Ports                            Edge     Layer  Span (um)
===============================  =======  =====  ============================
``s_act_*``                      West     M4     y = 98.76 to 123.72
``m_res_*``                      East     M4     y = 98.76 to 123.72
``s_idx_*``                      North    M5     x = 174.67 to 200.30
``s_axil_*``                     South    M5     x = 180.67 to 190.75
``core_clk``, ``ctl_clk``,       South    M5     x = 190.85 to 191.14
``core_rst_n``, ``ctl_rst_n``
``scan_*``                       South    M5     x = 191.23 to 194.30
===============================  =======  =====  ============================

3 Clocks and resets
===================

``ctl_clk`` must be divided from ``core_clk`` at the top level, with its
rising edges on every second rising edge of ``core_clk`` at the pins. The
two trees inside the block are balanced to each other, so the top level
must deliver both clocks to the pins with the same insertion delay. The
paths between them are timed as single-cycle paths of 709 ps.

The table below gives the mean clock arrival at the registers, from the
clock pins, in the sign-off of run r10.

=========  =========  =========  =========
Clock      SS (ps)    TT (ps)    FF (ps)
=========  =========  =========  =========
core_clk   532        397        318
=========  =========  =========  =========

ctl_clk arrives within 2 ps of core_clk at SS and 22 ps ahead of it at FF.
The port budgets count from these arrivals.

Both resets are asynchronous inputs. Each must stay low for the minimum
length that the specification gives (section 7.2) and may be released at
any time.

4 Power
=======

The supply nets are VDD and VSS, with pins on M7. The top level feeds them
where its M8 straps cross these pins. The sign-off drop analysis assumes
M8 straps every 21.6 um for each net, twice the block's M7 pitch, and takes
a feed point at each crossing (``flow/feeds.py`` writes them into the
sign-off configuration).

The SRAM power assumed for the drop is 3 mW per macro, with all 44 macros
active. This is an estimate on an abstract model, because the macro's
Liberty is typical only. Sign-off adds it to the macros' own internal power
from Liberty, so the drop analysis of run r08 carried 188.6 mW in the
macros, more than the 132 mW assumed. The logic drew 98.2 mW on the
testbench's workload at the typical corner, for 286.8 mW in all.

The 3% limit is shared between the block and the top level, because their
drops add. The split follows from the whole current of 410 mA at 0.7 V,
over a die of 0.0730 mm2, or 3.9 W/mm2. The block keeps 1.5% (10.5 mV)
for its own grid, and measured 1.36% on VDD and 1.14% on VSS in run r10.
The top level's M8 and M9 grid must hold its drop to 1.5% at 3.9 W/mm2.
A grid that drops 1.5% at the SRAMs' 1.8 W/mm2 alone would drop about
3.3% here, so the top level needs about 2.2 times that conductance over the
slice. The project's IR-share check fails when the block's own drop
exceeds 1.5%.
