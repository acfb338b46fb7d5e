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
and the span of its pin centres on the routed layout of run r16, whose die
is 328.32 x 222.48 um. Every bus runs in bit order from its lowest bit,
followed by its control pins.

===============================  =======  =====  ============================
Ports                            Edge     Layer  Span (um)
===============================  =======  =====  ============================
``s_act_*``                      West     M4     y = 98.748 to 123.708
``m_res_*``                      East     M4     y = 98.748 to 123.708
``s_idx_*``                      North    M5     x = 174.684 to 200.316
``s_axil_*``                     South    M5     x = 180.684 to 190.764
``ctl_rst_n``, ``ctl_clk``,      South    M5     x = 190.860 to 191.148
``core_clk``, ``core_rst_n``
``scan_*``                       South    M5     x = 191.244 to 194.316
===============================  =======  =====  ============================

Every signal pin is listed with its edge, layer, centre and order along
the edge in the pin order table, ``doc/pin_order.csv``. The order runs from
west to east on the north and south edges and from south to north on the
east and west edges. ``make pin-order`` writes the table again from the
final DEF and fails if it differs from the committed one. The supply pins
are left out of it (section 4).

3 Clocks and resets
===================

``ctl_clk`` must be divided from ``core_clk`` at the top level, with its
rising edges on every second rising edge of ``core_clk`` at the pins. The
two trees inside the block are balanced to each other, and the paths
between them are timed as single-cycle paths of 709 ps. The block's
sign-off takes both clocks ideal at their pins with the same edge, that
is with no offset between the two pin arrivals.

The table below gives how far ``ctl_clk``'s pin arrival may fall after
(late) or before (early) ``core_clk``'s before a path between the two
clocks misses, in ps, at each corner. A late ``ctl_clk`` takes from the
setup slack of the paths into core_clk and from the hold slack of the
paths into ctl_clk, and an early one from the other two. The figures are
the worst of these slacks in func mode, with each revision's uncertainty,
read by ``make clock-offsets`` on the parasitics of a sign-off run of
each revision's final layout, one corner a session. That session's worst
setup and hold slack equalled the run's own at every corner. Shift mode's
paths between the clocks are func's, with 9.3 ns more for setup.

==========  ============  ============  ============
Revision    SS            TT            FF
            late / early  late / early  late / early
==========  ============  ============  ============
A0          44.0 / 124.7  69.3 / 74.0   60.0 / 38.9
B0          44.0 / 124.8  64.3 / 69.0   55.0 / 33.9
C0          39.3 / 106.6  81.4 / 57.2   62.5 / 27.6
C1          39.4 / 64.5   81.0 / 25.1   62.0 / 1.4
C3          95.9 / 118.8  75.6 / 62.2   58.7 / 26.7
==========  ============  ============  ============

A late ``ctl_clk`` is bound at SS by setup from the ``COLS`` register to
the west port's ready register in A0 to C1, and to the shape check in C3,
and at TT and FF by hold from the sequencer's error bits into the read
data register. C3's figures were read on the parasitics of its sign-off
run of run r65. An early one is
bound by hold from the shape registers into the core domain, and in C1 at
FF by ``clear_pulse[4]`` into ``pulse_sync[5]``, which leaves 1.4 ps.

The table below gives the mean clock arrival at the registers, from the
clock pins, in the sign-off of run r16.

=========  =========  =========  =========
Clock      SS (ps)    TT (ps)    FF (ps)
=========  =========  =========  =========
core_clk   565        421        338
ctl_clk    575        415        321
=========  =========  =========  =========

ctl_clk arrives 10.6 ps after core_clk at SS, and 5.8 ps and 17.5 ps ahead
of it at TT and FF. Its delay is a chain of cells and that of core_clk's
tree partly wire, so the two scale apart between the corners. The port
budgets count from these arrivals.

The timing models of section 5 carry the insertion delay from the clock
pins without a driving cell at the port. The table below gives the
arrival at the clock pins of the registers and the SRAMs in the timing
sessions that wrote A0's models from run r16, each pin's arrival taken as
the mean of its early and late arrival.

=========  ==========  ======  ================  ================  ================
Clock      Sinks       Count   SS (ps)           TT (ps)           FF (ps)
=========  ==========  ======  ================  ================  ================
core_clk   registers   16,891  537 to 572 (35)   401 to 424 (23)   322 to 339 (17)
ctl_clk    registers   83      573 to 574 (1)    413 to 415 (1)    319 to 321 (1)
core_clk   SRAMs       44      363 to 413 (50)   270 to 304 (34)   217 to 241 (24)
=========  ==========  ======  ================  ================  ================

The spread is given in parentheses. The mean register arrival of core_clk
is 550 ps at SS, 411 ps at TT and 330 ps at FF, and that of ctl_clk 573,
414 and 320 ps. The gap between the two at the top level therefore depends
on the drivers that it gives the two pins. The SRAMs are clocked ahead of
the registers that drive their inputs on purpose, by at least 45 ps at FF.
B0 keeps A0's clock trees, and its models give the same arrivals.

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
for its own grid, and measured 1.38% in the sign-off of run r16.
The top level's M8 and M9 grid must hold its drop to 1.5% at 3.9 W/mm2.
A grid that drops 1.5% at the SRAMs' 1.8 W/mm2 alone would drop about
3.3% here, so the top level needs about 2.2 times that conductance over the
slice. The project's IR-share check fails when the block's own drop
exceeds 1.5%.

5 Views
=======

The hand-off views of a revision are built by ``make views``, under
``build/views/a0`` for A0, ``build/views/b0`` for B0 and
``build/views/c0`` for C0. A0's views come from the final database of run
r16, B0's from the database of its ECO on that layout, and C0's from the
final database of run r22.
The table below lists the views of one revision.

================================  ============================================  =========
File                              Contents                                      Corners
================================  ============================================  =========
``gemv_slice.gds``                the final GDS, copied and compared byte for   all
                                  byte
``gemv_slice.lef``                abstract: size, pins on their layers, and     all
                                  obstructions over the whole die on M1 to M7
                                  and the threshold layers
``gemv_slice.v``                  logic netlist, without fill and tap cells     all
``gemv_slice_physical.v``         every cell, fill and taps included, with VDD  all
                                  and VSS
``gemv_slice_{ss,tt,ff}.lib``     timing model: port checks, clock-to-output    one each
                                  arcs, clock tree paths, pin loads and limits
``gemv_slice_{ss,tt,ff}.spef``    extracted parasitics of the routed layout     one each
``gemv_slice_{func,shift}.sdc``   the mode's constraints as read on the built   all
                                  tree, with propagated clocks
================================  ============================================  =========

5.1 Timing models
-----------------

Each model is written in a session that loads its own corner alone. An FF
model written as a trial with the slow corner loaded beside it took the
slow corner's minimum period of both clocks (701 ps for core_clk against
441 ps), though its arcs were the same. It is written in func mode, with
``scan_en`` held at 0, so ``scan_en`` has no arc. The constraints are a
copy of the func mode's without ``set_driving_cell``, because the model
would count the port's driving cell into every arc and the top level adds
its own drivers. The SRAMs' delays come from the macro's typical-only
Liberty at every corner.

The setup and hold checks of the models include the constraints' derates
(5%, and 10% on the SRAMs), but the clock-to-output arcs and the clock
tree paths do not. A TT model written as a trial without the derates had
the same arcs and clock tree paths and different checks. The top level
must therefore apply its own on-chip variation to the block's outputs and
insertion delay. Four AXI4-Lite address bits, sixteen write data bits, two
strobe bits and the two response fields have no arc, because the registers
ignore them or drive them constant. The models carry no power. Power
analysis at the top level must take the SRAMs at 3 mW per macro, the
estimate on the abstract, typical-only model that section 4 gives.

5.2 Parasitics and constraints
------------------------------

The platform has one set of extraction rules, so one extraction of the
routed layout serves the slow, typical and fast corners, and the three
SPEF files are links to one file. The SDC of each mode is read with the
tree built and written again, so its port budgets count from the register
nearest the mean clock arrival over all three corners, given by name. Its
driving cells name no library, so that a session at any corner can read
them.

5.3 Port timing with the models
-------------------------------

The SS model of A0 was tried in a top level that only passes the ports
through, timed by OpenSTA with propagated clocks and the func port budgets
counted from the mean register arrival (517 ps for core_clk and 529 ps for
ctl_clk). The table below compares its worst slack on each interface with
the block's own timing of the same constraints, without driving cells, by
the layout tool on run r10's layout at SS.

============================  ===============  ===============  ===============  ===============
Ports                         Block setup      Block hold       Model setup      Model hold
                              (ps)             (ps)             (ps)             (ps)
============================  ===============  ===============  ===============  ===============
``s_act_*`` inputs            36.9             19.6             72.5             56.0
``s_idx_*`` inputs            104.5            2.3              140.1            38.7
``s_axil_*``, three inputs    256.7            14.4             292.7            50.5
``m_res_*`` outputs           175.2            84.9             211.7            116.9
``s_axil_rdata``, ``rvalid``  443.5            124.6            450.7            126.6
============================  ===============  ===============  ===============  ===============

The inputs read 36 ps more slack in setup and in hold with the model,
because the block's constraints count the budgets from the reference
register's late arrival for setup (552 ps) and its early arrival for hold
(480 ps), not from their mean. A top level that times the block by its
models must therefore keep 36 ps of margin at the ports at SS. The three
AXI4-Lite inputs were ``s_axil_wdata[0]``, ``s_axil_awaddr[2]`` and
``s_axil_wvalid``. This comparison was run by hand on A0 at SS only, and it
is not part of ``make views``.

5.4 Read-back
-------------

Every view is read back before ``make views`` passes, in fresh OpenROAD
sessions and by a script that compares the views (KLayout reads the GDS).
The target fails when a view cannot be read or disagrees with the others.
The checks are the following:

- the abstract is a block whose signal pins are those of each timing
  model, and the pins of both netlists are those of the abstract;
- both netlists link against the cell views, and the logic netlist holds
  no fill, tap or decap cell;
- each mode is timed at SS, TT and FF on the logic netlist with each
  corner's SPEF, and no loaded net lacks parasitics;
- the largest clock-to-output and the minimum period of each clock fall
  from SS to TT to FF, and each model is at its corner's voltage;
- the GDS has the one top cell ``gemv_slice`` and lies within the
  abstract's outline.

The read-back on A0's views of run r16 timed func at +9.2 ps setup and
+14.6 ps hold at SS, +78.1 and +13.1 ps at TT, and +115.5 and +5.8 ps at
FF, and on B0's at +9.2 and +9.6 ps at SS, +78.1 and +9.9 ps at TT and
+115.5 and +4.6 ps at FF, with B0's 10 ps of hold uncertainty. These
figures come from OpenROAD on the written views, not from the sign-off.
The table below lists the sizes of the views of run r16.

============================  ===========  ===========
View                          A0 (MB)      B0 (MB)
============================  ===========  ===========
GDS                           195.3        195.4
LEF                           0.1          0.1
Logic netlist                 16.1         16.1
Physical netlist              51.8         51.8
Timing model, each            1.8          2.0
SPEF, each name               181.0        181.0
SDC, each mode                0.3          0.3
============================  ===========  ===========

On run r10's layout, ``make views`` took 6 min 49 s for A0 from an empty
folder with four threads, of which the read-back took 6 minutes, and a
second build from the same database gave identical files. On run r16 it
built the views of A0 and B0 in about 20 minutes while a sign-off shared
the machine.

6 Revision B0
=============

B0 is A0's routed layout of run r16 after a scripted ECO (``make b0``,
``eco/b0.tcl``), which meets hold with 10 ps of uncertainty and a 90 ps
transition limit on data nets. Its RTL, logic, macros, pins and pin order,
outline, power grid and clock trees are A0's, so the pin table and the
clock arrivals of sections 2 and 3 hold for both. The table below gives
the changes against A0, counted from the two DEF files with fill left out.

==================================  ===========
Change                              Count
==================================  ===========
Instances added                     15
Instances resized                   33
Instances removed                   0
Start instances moved to legalize   24
A0 instances without fill           144,694
A0 logic cells                      132,917
Added or resized, all instances     0.033%
Added or resized, logic cells       0.036%
==================================  ===========

The added cells are 14 repeaters on long wires and one hold buffer on a
scan link. The resized cells are drivers of nets that were over 81 ps, 10%
under the limit. Every move is a resized cell that legalization moved to
fit, and sign-off's frozen check lists each by name. The record of the ECO
(the runs record, run b0) gives the violations before and after by class.

7 Revision C0
=============

C0 is the same RTL laid out on a smaller outline (the specification,
section 9.4), to B0's hold and transition limits. Its die is
317.52 x 213.84 um (67,898.5 um2), with north and south as the long edges.
The ports, their edges and layers and their order along each edge are A0's,
and the pins follow the smaller outline. Its pin table is
``doc/pin_order_c0.csv``, which ``make own-checks-c0`` writes again from
C0's final DEF and compares with A0's order. The table below gives the
span of each interface on the routed layout of run r22.

===============================  =======  =====  ============================
Ports                            Edge     Layer  Span (um)
===============================  =======  =====  ============================
``s_act_*``                      West     M4     y = 94.428 to 119.388
``m_res_*``                      East     M4     y = 94.428 to 119.388
``s_idx_*``                      North    M5     x = 169.692 to 195.324
``s_axil_*``                     South    M5     x = 175.692 to 185.772
``ctl_rst_n``, ``ctl_clk``,      South    M5     x = 185.868 to 186.156
``core_clk``, ``core_rst_n``
``scan_*``                       South    M5     x = 186.252 to 189.324
===============================  =======  =====  ============================

The table below gives the arrival at the clock pins of C0's registers and
SRAMs in the sessions that wrote its models, as section 3 does for A0.

=========  ==========  ======  ================  ================  ================
Clock      Sinks       Count   SS (ps)           TT (ps)           FF (ps)
=========  ==========  ======  ================  ================  ================
core_clk   registers   16,891  515 to 552 (37)   383 to 410 (27)   304 to 327 (23)
ctl_clk    registers   83      548 to 549 (1)    396 to 397 (1)    306 to 307 (1)
core_clk   SRAMs       44      317 to 360 (43)   239 to 267 (28)   194 to 214 (20)
=========  ==========  ======  ================  ================  ================

The mean register arrival of core_clk is 531 ps at SS, 394 ps at TT and
314 ps at FF, about 20 ps earlier than A0's, and that of ctl_clk 548, 396
and 306 ps. Sign-off read the mean arrivals of core_clk at 546, 404 and
322 ps, and ctl_clk 4.0 ps after it at SS and 6.8 and 14.8 ps ahead of it
at TT and FF. The offset between the two clock pins that C0 allows is in
section 3.

The supply pins are on M7 at A0's pitch of 10.8 um, and the sign-off drop
analysis takes the same M8 straps every 21.6 um for each net, which gives
290 VDD and 261 VSS feed points on C0's straps. The SRAMs are taken at
3 mW each, as for A0. C0 drew 291.0 mW on the testbench's workload at
the typical corner, of which 188.6 mW in the macros, over a die of
0.0679 mm2, or 4.3 W/mm2 against A0's 3.9 W/mm2. Its own drop measured
1.26% on VSS and 1.03% on VDD in the sign-off of run r22, within the
block's share of 1.5%. The top level's grid over a C0 slice must hold its
own 1.5% at 4.3 W/mm2, about 10% more current per area than over A0.

C0's views are those of section 5. The read-back of the views of run r22
timed func at +11.2 ps setup and +12.6 ps hold at SS, +87.4 and +11.0 ps
at TT and +121.8 and +5.4 ps at FF, with 10 ps of hold uncertainty. Its
GDS is 197.3 MB, its logic netlist 16.5 MB, its physical netlist 43.1 MB,
each timing model 2.0 MB and the one SPEF 191.3 MB. ``make views-c0``
took 5 minutes while a sign-off shared the machine.


8 Revision C1
=============

C1 is C0's routed database after a functional ECO (the specification,
section 9.5). It adds the sticky ``SATURATED`` bit, STATUS bit 12, which
software reads to find a layer whose outputs overflowed FP16 (the GEMV
Slice Interface, section 2.2). The ports, the register map, the other
bits, the latency and the throughput are C0's. The die, the macros, the
grid and the pins are C0's: ``make own-checks-c1`` writes C1's pin table
from its final DEF and compares it with ``doc/pin_order_c0.csv``, and
compares C1's supply shapes with C0's.

C1 carries 54 groups of 25 spare cells, 1,350 in all, for a later fix in
the metal layers alone. Each group holds two SDFHx1 scan flops, four
INVx1, three NAND2x1, three NOR2x1, two AOI22x1, two OAI22x1, an AOI21x1,
an OAI21x1, two BUFx2 and a TIEHIx1, all RVT, with four TIELOx1 cells that
hold every input low. Their outputs are open, they are in no scan chain,
and the router and repair leave them alone. ``runs/c1_spares.csv`` gives
each group's position and cells, written from run r32's DEF. No point of
the rows is more than 30.6 um from a group.

The new flops hang on the nearest leaves of C0's trees, and the clock
arrivals moved by less than 1 ps. The worst slew at a clock-tree pin is
C0's, 49.1 ps at SS (``make check-clock-slew``, run r32). The recorded
sign-off of run r32 (the runs record, sign-off of release 1.2) read
291.1 mW on the testbench's workload, 0.16 mW over C0, and a drop of
1.04% on VDD and 1.26% on VSS, within the block's share of 1.5%. The spare cells draw only leakage.

``make views`` builds C1's views under ``build/views/c1/``, as section 5
gives them for A0. The read-back of run r32's views timed func at -3.4 ps
setup and +10.4 ps hold at SS, +87.4 and +11.0 ps at TT and +122.5 and
+3.4 ps at FF, with the flow's extraction and 10 ps of hold uncertainty.
Sign-off's own extraction read +5.6 ps setup and +0.6 ps hold for the
same layout, the hold on a scan link inside the block. The register arrival
of core_clk at SS is 514.6 to 551.8 ps (mean 531.1), and that of ctl_clk
547.8 to 549.0 ps, within 0.2 ps of C0's means.

9 Revision C2
=============

C2 is C1's routed database after a metal-only ECO (the specification,
section 9.6). It adds ``SAT_MASK``, CTRL bit 2, which keeps a saturated
beat from setting ``SATURATED`` while it is 1, and ``REVISION``, ID bits
15 to 8, which read 0xC2 in C2 and 0x00 in A0 to C1 (the GEMV Slice
Interface, sections 2.1 to 2.3). A write of CTRL writes START,
KEEP_VECTOR and SAT_MASK together, so software that starts a matrix must
restate the mask in the same write. The ports, the other registers, the
latency and the throughput are C1's.

No cell is added, removed, moved or resized, and V4 to M7 are unchanged,
so the die, the macros, the grid and the pins are C1's. ``make
own-checks-c2`` compares C2's pin table with C1's 673 pins and its supply
shapes with C1's. The change takes 23 of C1's 1,350 spare cells, 19 of
them in group 5 by the register block. ``runs/c2_spares.csv`` gives every
group's free cells for a later fix; group 5 has only a scan flop and its
TIEHI left.

The mask's flop hangs on ``clknet_leaf_2_ctl_clk``, the leaf of the
register block's own flops, and chain 15 grows from 81 to 82 flops. The
clock trees are otherwise C1's. Sign-off of run r51 read +5.6 ps of setup
and +0.6 ps of hold, C1's figures, 291.1 mW on the testbench's workload
and a worst drop of 1.26%, as for C1 (the runs record, revision C2 ECO,
section 6). Four nets exceed the 90 ps transition limit at SS, all inside
the block, so C2 is not signed off and not released.

``make views`` builds C2's views under ``build/views/c2/``, as section 5
gives them for A0, with C1's 673 signal pins. The read-back of run r51's
views timed func at -3.4 ps setup and +9.7 ps hold at SS, +87.4 and
+11.0 ps at TT and +122.5 and +3.4 ps at FF, with the flow's extraction
and 10 ps of hold uncertainty, C1's figures but for 0.7 ps more hold at
SS. The register arrival of core_clk at SS is C1's, 514.6 to 551.8 ps
(mean 531.1). That of ctl_clk spans 547.9 to 553.6 ps (mean 549.1) over
85 registers, the last being the mask's flop at the far end of its leaf,
4.6 ps after C1's latest.

10 Revision C3
==============

C3 carries C1's function and mends two faults of A0 to C2: a started
matrix now runs with the shape of its START and judges its vector against
that START's ``COLS``, whatever ctl resets or register writes follow (the
specification, sections 3.4, 4.1 and 9.7). The ports, the register map,
the latency and the throughput are C1's, and C3 reads REVISION 0x00 as
A0 to C1 do. It is laid out anew on C0's floorplan, so its die, macros,
M7 supply feed points and pins are C0's (``doc/pin_order_c0.csv``); its
supply grid is drawn by C0's script on its own placement, so its segments
are not C0's. It holds no spare cells. Its views are not written yet.

