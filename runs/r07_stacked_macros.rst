.. ======================================================================
.. r07_stacked_macros.rst    router violations at stacked SRAMs
.. ======================================================================

===================================
Run r07: Gap Between Stacked SRAMs
===================================

1 Cause
=======

The first detailed route ended with 42 violations that no further pass
removed, 22 of metal spacing and 20 shorts, all on M4 at y = 44.16 um and
178.32 um:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_019151_ inst:u_act_buffer.g_macro\[3\].u_sram.u_macro
       bbox = (24.9040, 44.1600) - (24.9280, 44.2080) on Layer M4

These are the lower edges of the upper SRAM in each stacked pair. The
SRAM's lowest pin (``rd_out[0]``) lies 48 nm above its edge, and the macro
below, which abutted it, has M4 obstruction up to that edge, so the router
could not leave the pin without breaking the spacing rule.

2 Fix
=====

The floorplan sets stacked SRAMs one macro grid step (2.16 um) apart
(``MACRO_STACK_GAP``), which keeps their pins on the M4 tracks and their
edges on row boundaries. The gap comes out of the spine, which shrinks from
50.2 um to 45.8 um. The flow reran from the floorplan.

3 Figures
=========

The table below compares the routes before and after the gap.

==============================  ==========  ==========
Figure                          Abutted     2.16 um gap
==============================  ==========  ==========
Router violations               42          0
Global route overflow           0           0
Placed setup WNS, SS (ps)       +4.8        +14.0
Detailed route (s)              41          14
==============================  ==========  ==========

4 Not checked
=============

The specification describes the macro rows without the gap, and the west
and east pins follow the narrower spine. Its wires were not counted
against its tracks.
