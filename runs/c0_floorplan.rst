.. ======================================================================
.. c0_floorplan.rst    revision C0 on the 68% outline, runs r17 to r21
.. ======================================================================

======================================
Runs r17 to r21: C0 on the 68% Outline
======================================

1 Cause
=======

Revision C0 lays out A0's RTL on a core of 313.20 x 209.52 um (die
317.52 x 213.84 um, 67,898.5 um2), 7.0% under A0, to B0's hold uncertainty
of 10 ps and transition limit of 90 ps. The specification's section on the
C0 floorplan derives its sizes from the region use of run r16. Each run
below is ``make c0`` (``make REV=c0``) at eight threads under its own build
folder, synth to GDS in about three minutes. C0 synthesizes with its own
constraints, B0's, which gave 99,103 standard cells (13,803 um2) against
A0's 97,790 (13,694 um2), and after placement 12,212 fewer cells and
699 um2 less area than A0's netlist placed with C0's settings.

2 Runs
======

Run r17 kept a halo of 2.0 um on each macro's pin edge and none on the
others. The router left 7,488 shorts where the M1 and M2 rails met the
macros' obstructions, and the route stage stopped on ctl_clk:

.. code-block:: text

   router violations: 7498
   ctl_clk gaps before: -40.24360332043682 1.8591708850644864
   ctl_clk gaps after move 1: -21.959901370873922 12.256799114032162
   Error: route.tcl, 153 route: ctl_clk is 21.959901370873922 ps from core_clk's mean, over 20 ps

Run r18 keeps 0.27 um (one row, five sites) on the other edges, and gives
C0 its own clock and route stages. Hold repair may take the delay cells
(HB1xp67 to HB4xp67), which give more delay per area than the BUFx2 and
BUFx4 that A0's repair took. The route stage aims ctl_clk 7 ps late at SS
and 4 ps late at FF, the amounts by which sign-off read it earlier than
the flow in run r16, and the one shared offset of 6 ps, which stopped r17,
is gone. Run r18 routed clean, but a partial sign-off (slack, electrical,
placement) missed setup on nine activation inputs:

.. code-block:: text

   fail setup/func/SS: -0.003063 ns (at least 0), s_act_tdata[4] to u_act_buffer.port_data[4]$_DFF_P_/D;
        9 of 37200 endpoints miss, by 0.01365 ns in all

The flow read that path at +6.5 ps. Its hold cells (a BUFx2 and an
HB3xp67) take 106 ps at SS of the 249 ps that the 460 ps input budget
leaves.

In r18 the center channel held cells on 89% of its rows, the most of any
region. Run r19 gave it 2.2 um from the activation channel, and keeps the
gaps between back-to-back macros clear also where a column stands one grid
step east, which had left 2,528 rows of 16 sites between them. Run r20
takes the center's width from the lane channels instead. Both closed with
more setup margin than r18. Their placement's setup repair, which starts
from ideal clocks, left 23 ps (r20) after sizing and then buffered:

.. code-block:: text

       1s |       0 |   61379 |        0 |      0 |    54 |    +1.8% |  -23.082 |    -1068.5 |    122 |
       2b |    1969 |  113180 |    14765 |      0 |    64 |    +3.2% |  -11.926 |     -528.6 |     65 |
    final |    2600 |  159311 |    15820 |      0 |    69 |    +3.1% |   22.806 |        0.0 |      0 |

Run r21 repeated r20 with no buffering in that repair. The clock and route
stages then added most of those cells back, and setup ended at +5.9 ps, as
in r18, so r21 is not kept. Run r20 is C0's layout.

3 Figures
=========

The table below gives the final stage's figures of each run. Setup is read
at SS and hold with 10 ps of uncertainty at FF. Cells are the logic cells
without taps, area is standard cells with taps.

=========================  =========  =========  =========  =========  =========  =========
Figure                     r16 (A0)   r17        r18        r19        r20        r21
=========================  =========  =========  =========  =========  =========  =========
Activation channel (um)    14.4       14.4       14.4       12.2       14.4       14.4
Center channel (um)        14.4       14.4       14.4       16.5       16.5       16.5
Lane channels (um)         22.2-22.6  20.4-20.9  20.4-20.9  20.4-20.9  19.6-20.4  19.6-20.4
Setup WNS at placement     +24.9      -17.0      -16.4      -21.6      -66.3      -96.8
Setup WNS (ps)             +11.0      n/a        +5.9       +21.1      +17.8      +5.9
Hold WNS at 10 ps (ps)     +0.8       n/a        +4.8       +5.9       +6.3       +5.4
Nets over 90 ps            9          n/a        0          0          0          0
Global route overflow      0          0          0          0          0          0
Router violations          0          7,498      0          0          0          0
Cells                      132,917    n/a        129,843    142,430    142,354    137,389
Area (um2)                 18,483     n/a        18,975     19,532     19,612     19,545
Utilization with taps      69.9%      n/a        76.0%      76.9%      77.0%      76.9%
Hold buffer share          4.39%      n/a        3.01%      3.08%      2.75%      2.97%
=========================  =========  =========  =========  =========  =========  =========

The table below gives each region's placed density, the share of its free
rows that cells take, and the routed track use of its busiest layers, as
``scripts/region_usage.py`` reads them from the final DEF. A channel is
counted over the macro rows, and the spine over the whole width.

==================  ================  ================  ================
Region              r16 (A0)          r18               r20
                    density, M4/M5    density, M4/M5    density, M4/M5
==================  ================  ================  ================
Activation channel  18%, 12/37%       33%, 14/39%       43%, 13/39%
Lanes 0-1           48%, 14/33%       56%, 13/40%       61%, 13/35%
Lanes 2-3           62%, 17/36%       73%, 17/36%       74%, 14/40%
Center channel      81%, 20/50%       89%, 29/50%       80%, 20/48%
Lanes 4-5           43%, 13/32%       64%, 18/35%       58%, 14/36%
Lanes 6-7           36%, 11/31%       40%, 12/34%       53%, 12/35%
Spine               74%, 41/28%       79%, 44/31%       81%, 49/34%
All free rows       56.5%             64.0%             67.0%
==================  ================  ================  ================

4 Not Checked
=============

Runs r17 to r21 each ran once, and their differences at placement are
larger than the floorplans explain: the repair's choice between sizing and
buffering at placement moved 500 um2 of cells. No run but r18 (in part) and
r20 had a sign-off. The region table counts wires by their layer's
direction within each region and does not map congestion at the gcell
level.
