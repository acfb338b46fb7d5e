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
script of the flow and written into the floorplan stage's build folder. The
table below gives each interface's edge.

===============================  =======  ==========================================
Ports                            Edge     Placement
===============================  =======  ==========================================
``s_act_*``                      West     centred on the spine, bits in order
``s_idx_*``                      North    centred over the center column
``m_res_*``                      East     centred on the spine, bits in order
``s_axil_*``, ``scan_*``         South    around the center
``core_clk``, ``ctl_clk``,       South    at the center, where the clock trunks
``core_rst_n``, ``ctl_rst_n``             start
===============================  =======  ==========================================

3 Clocks and resets
===================

``ctl_clk`` must be divided from ``core_clk`` at the top level, with its
rising edges on every second rising edge of ``core_clk`` at the pins. The
two trees inside the block are balanced to each other, so the top level
must deliver both clocks to the pins with the same insertion delay. The
paths between them are timed as single-cycle paths of 709 ps.

Both resets are asynchronous inputs. Each must stay low for the minimum
length that the specification gives (section 7.2) and may be released at
any time.

4 Power
=======

The supply nets are VDD and VSS, with pins on M7. The top level feeds them
where its M8 straps cross these pins.

The SRAM power assumed for the static drop analysis is 3 mW per macro, with
all 44 macros active, which is 132 mW in all. This is an estimate on an
abstract model, because the macro's Liberty is typical only and carries no
power data.
