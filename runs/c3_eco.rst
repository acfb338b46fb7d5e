.. ======================================================================
.. c3_eco.rst    revision C3, ECO trials on C1 and a new layout (r57 to r65)
.. ======================================================================

===================================================
Runs r57 to r65: Revision C3, ECO on C1, new layout
===================================================

1 Cause
=======

Two faults of the frozen RTL hang a started matrix in every revision from
A0 to C2. Its vector was judged against ``COLS`` as the register stood at
the vector's ``tlast`` beat, so a ctl reset or a write of ``COLS`` while
``BUSY`` set ``ERR_VEC_LEN`` and left ``VEC_READY`` clear (STATUS 0x401).
And the sequencer checked a START's shape one core_clk edge after it found
the START and captured it one edge later, from the registers that a ctl
reset clears at the fourth ctl_clk edge, so a START taken at the third
edge with ``ctl_rst_n`` low started a matrix of ROWS = 0 and COLS = 0
that took every index beat with ``ERR_IDX_LAST``.

Revision C3 mends both on top of C1's function (the specification,
sections 4.1, 3.4 and 9.7). Runs r57 to r63 tried it as a functional ECO
on C1's routed database: ``make c3-eco`` synthesizes C1's patched RTL with
``eco/c3/rtl.patch`` applied, compares it with C1's routed netlist
(``eco/c1_patch.py``) and runs ``eco/c3.tcl``, C1's ECO script without
the spare groups, on C1's final database. None closed setup, and run r64
lays C3 out anew with C0's flow (``make c3``).

2 Runs
======

The table below gives the ECO's own figures at the end of each run, setup
at SS and hold at FF with 10 ps of uncertainty, with C1 on the same
extraction at -3.4 ps and +3.4 ps.

=====  ========  ======  =========  =========  =======================================
Run    Setup     Hold    Added      Changed    Change
       (ps)      (ps)    instances  share
=====  ========  ======  =========  =========  =======================================
r57    -321.9    +3.4    n/a        n/a        first run; the copy's enable read
                                               BUSY's next value
r58    -3.9      +3.4    478        0.344%     the copy taken at every START found,
                                               the length kept in ``matrix_beats``
r59    -300.2    +3.4    871        0.626%     the activation buffer's three
                                               registers patched too
r60    -653.5    +3.4    n/a        n/a        BUSY selects among three compares
r61    -297.7    +3.4    806        0.579%     copies of BUSY and of the START flag
                                               at the west port
r62    -419.4    +3.2    n/a        n/a        one length register beside vec_ready
r63    -206.7    +3.4    n/a        n/a        the length's select and compare beside
                                               vec_ready too
=====  ========  ======  =========  =========  =======================================

Run r57's copy of the shape loaded on ``start_request & ~busy_next``, so
that a START found while busy kept the running matrix's copy. ``busy_next``
is a net of C1 that already reaches the west port's ready register, and
the enable that the patch built on it fanned out to 38 flops:

.. code-block:: text

   u_sequencer.busy$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)     649.2 v
   ...
   load_slew230968/Y (BUFx5_ASAP7_75t_R)                   898.0 ^   20 loads
   ...
   c3_eco_g1/Y (INVx5_ASAP7_75t_L)                        1454.7 ^   38 loads
   c3_eco_g9/Y (AO32x1_ASAP7_75t_R)                       1529.5 ^
   u_sequencer.start_cols[12]$_DFFE_PP_/D                 1530.0 ^
   slack (VIOLATED)                                       -321.9

Setup repair changed nothing in three rounds. Run r58 takes the copy at
every START that the core domain finds, whatever ``BUSY`` is, and keeps
the started matrix's vector length in 11 flops of its own
(``matrix_beats``), loaded when the matrix starts. Its worst path at SS
was C1's, lane 7's saturation flag, at -3.9 ps against C1's -3.4 ps on the
same extraction.

Sign-off's equivalence check failed run r58: "3 of 17056 registers' next
states differ from the synthesised netlist: u_act_buffer.err_vec_len,
u_act_buffer.s_act_tready, u_act_buffer.vec_ready". The patch had judged
a register changed when its D input's values over 3,072 random states
differed, and random states almost never meet an 11-bit compare of the
beat count, so the three registers kept C1's logic and ``matrix_beats``
drove nothing but its own hold loop. The review of the plan found the same
in simulation of r58's netlist (STATUS 0x401, the design review, C3-1).
``make lec_c3`` on r58 ended undecided after 987 s ("no relation between
the registers was found"). From run r59 the patch proves each register
whose D input reads a new register and whose values did not change equal
to its old D input, or takes it as changed. On C1's patch the step finds
no such register and the patch is unchanged, and ``make c1`` rebuilt C1's
final DEF to its released sha256 (``1bbddf19...``).

Run r59 patched the three registers, and its worst path ran from the
sequencer's ``busy`` over C1's buffered nets to the west port, then
through the selection of the vector length and its compare to
``vec_ready``:

.. code-block:: text

   u_sequencer.busy$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)     642.0 v
   ...
   load_slew231086/Y (BUFx12f_ASAP7_75t_SL)               1023.3 v   11 loads
   c3_eco_g118/Y (OA332x1_ASAP7_75t_R)                    1093.5 v
   c3_eco_g117/Y (XOR2x2_ASAP7_75t_R)                     1180.7 ^
   c3_eco_g112/Y (AND4x1_ASAP7_75t_L)                     1247.0 ^
   c3_eco_g101/Y (AND3x1_ASAP7_75t_L)                     1330.8 ^
   ...
   u_act_buffer.vec_ready$_DFF_P_/D                       1543.3 ^
   slack (VIOLATED)                                       -299.4

``BUSY`` reaches the west port about 380 ps after its clock, as in C1,
where it only gated the pop. Repair added 535 buffers, which took the
change to 0.626% of C1's logic cells, over the 0.5% budget, and run r59
was not signed off. Run r60 compared the beat count with each of the
three lengths, the register's, the START's copy and the matrix's, and let
``BUSY`` and the start select among the three results. Synthesis still
took ``BUSY`` in at the head of the cone, and the patch reached it over
C1's net ``_150924_``, which fans out to 44 loads across the west strip,
ahead of eight copied gates in RVT x1 cells:

.. code-block:: text

   u_sequencer.busy$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)     638.9 v
   ...
   _150924_/Y (OR2x2_ASAP7_75t_SL)                         885.2 ^    9 loads
   load_slew231013/Y (BUFx5_ASAP7_75t_R)                   947.0 ^   16 loads
   load_slew231015/Y (BUFx8_ASAP7_75t_R)                  1008.7 ^   19 loads
   c3_eco_g104/Y (AND5x1_ASAP7_75t_R)                     1146.8 ^
   ...
   c3_eco_g135/Y (NOR2x1_ASAP7_75t_R)                     1747.6 ^
   u_act_buffer.vec_ready$_DFF_P_/D                       1886.9 ^
   slack (VIOLATED)                                       -647.9

Run r61 keeps copies of ``BUSY`` and of the sequencer's flag of a START
found one cycle ago in the activation buffer, loaded from ``busy_next``
and the START's rising edge, which reach the buffer early in the cycle.
The copies are registers of their own, so the patch finds no net of C1
with their function and builds the length's select at the buffer. The
rule changes only for a START that finds a bad shape: a vector whose
``tlast`` beat is counted in the cycle after it is judged against the
START's copy, which differs from the register only if a ctl reset cleared
it at that edge.

Run r61's copies started at their D drivers, as every new flop does, so
``busy_here`` stood in the sequencer and its output crossed to the west
port over ten repeaters before the select. The compares themselves, seven
copied gates, stood between their far operands and the buffer, with a
repeater at every hop, and the path from the beat count, which C1's
compare already served with 24 ps of slack, missed by 219 ps:

.. code-block:: text

   u_act_buffer.busy_here$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)  685.1 v
   ...
   rebuffer231161/Y (INVx2_ASAP7_75t_L)                     941.3 v   ten repeaters
   c3_eco_g135/Y (AO221x1_ASAP7_75t_R)                     1011.8 v
   ...
   c3_eco_g139/Y (NOR2x1_ASAP7_75t_L)                      1454.5 ^
   u_act_buffer.vec_ready$_DFF_P_/D                        1532.8 ^
   slack (VIOLATED)                                        -297.1

Run r62 holds the length that a ``tlast`` beat is judged against in one
register of the activation buffer, ``vector_length``. It follows the
``COLS`` register one core_clk edge late while ``BUSY`` stays clear, takes
the START's copy as the matrix starts and holds it while ``BUSY`` stays
set, so the compare reads one local register, as C1's read the ``COLS``
register. The register starts beside ``vec_ready``
(``C3_FLOP_ANCHORS``), and only its D path, one select, crosses from the
sequencer and the register block. The rule differs from C1's only for a
write of ``COLS`` in the core_clk cycle before a ``tlast`` beat while no
matrix is started.

Run r62's register met its compare, but its D path now carried the end of
a matrix from the east strip to the west port in one cycle: from
``u_result_packer.group_done`` through the matrix end and ``BUSY``'s next
value, which the patch built afresh in copied gates between the two
ports, it missed by 418.8 ps. Its compare still stood away from the
buffer, since each copied gate starts at the mean of its pins and those of
the select reach the sequencer, and the path from ``vector_length`` to
``vec_ready`` missed by 311.6 ps. Run r63 also started every copied gate
whose loads are all the buffer's registers beside ``vec_ready``
(``C3_CONE_ANCHORS``). The buffer's paths came to -107.2 ps, but the
legalization of those 45 gates moved the sequencer's copied cones, whose
paths from ``in_flight`` to ``rows_left`` and from ``start_cols`` to
``word_before_last`` missed by 206.7 and 137.1 ps, where run r58 had met
them. Setup repair changed nothing in the last three rounds of runs r59
to r63.

3 New layout
============

The patch rebuilds the sequencer's capture and the buffer's compare from
copied x1 gates on paths that C1's placement had timed within 40 ps, and
every run above left one of them 100 to 650 ps short. Run r64 therefore
lays C3 out anew from its patched RTL with C0's floorplan, settings,
scripts and constraints (``make c3``, which runs the flow with ``REV=c3``
under ``build/c3/flow``). Synthesis gave 98,029 standard cells. The table below
gives the flow's figures of run r64 against C0's run r22 (the runs
table), setup at SS and hold with 10 ps of uncertainty.

============================  ==========  ==========
Figure                        r22 (C0)    r64 (C3)
============================  ==========  ==========
Setup WNS, final, SS          +11.3 ps    -2.0 ps
Hold WNS, final               +5.4 ps     +5.8 ps
Global route overflow         0           0
Router violations             0           0
Logic cells                   137,395     137,656
Cell area                     19,329 um2  19,149 um2
Hold buffers, share of area   1.52%       1.55%
============================  ==========  ==========

The flow's worst paths at SS are west port inputs, ``s_act_tdata[97]``
into ``port_data[97]`` at -2.0 ps, on its own extraction. C3 holds none of
C1's spare cells.

Sign-off of run r64 passed lock, size, placement, design, coverage,
structure, bench, grid, crossings, lvs, equiv, rtl, macros, electrical,
parasitics, corners and power, and failed slack, before the run was
stopped for run r65:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 1806 s
         fail setup/func/SS: -0.009908 ns (at least 0), s_act_tdata[97] to
         u_act_buffer.port_data[97]$_DFF_P_/D; 62 of 37328 endpoints miss,
         by 0.2363 ns in all

Each failing path is a west port input through its input buffer and two
or three hold buffers that the flow's hold repair had put there (the 460
ps input delay leaves 229 ps less the register's setup). The endpoints'
hold slack in that run was 71 ps at SS, 52 ps at TT and 42 ps at FF.

4 Setup repair
==============

Run r65 repairs run r64's routed database as a scripted stage (``make
build/c3/fix/gemv_slice.gds``, part of ``make c3``): ``eco/c3.tcl`` with
an empty patch and a setup margin of 14 ps, since sign-off read run r64
7.9 ps worse than the flow. The layout tool's setup repair changed
nothing on these paths, so each round first takes out the last hold
buffer of every path from ``s_act_t*`` short of the margin whose endpoint
keeps 30 ps of hold slack at every corner, then runs the usual repairs.
The first round removed 115 hold buffers and rerouted 460 nets, and the
second changed 11 cells. On the stage's own extraction:

=====================  ==========  ==========
Figure                 r64         r65
=====================  ==========  ==========
Setup WNS, SS          -11.9 ps    +1.8 ps
Hold WNS, SS           +14.5 ps    +4.2 ps
Hold WNS, FF           +5.8 ps     +5.8 ps
Router violations      0           0
Cells removed          n/a         115
=====================  ==========  ==========

The worst setup path of run r65 is ``s_act_tdata[127]`` at +1.8 ps, and
``make lec_c3`` proved its netlist equal to the C3-patched RTL.

5 Sign-off
==========

The whole sign-off of run r65, with ``--record`` (``make
signoff-level-c3`` at commit 551a9f6, 1 h 55 min while CI shared the
machine, peak 26.71 GB), ended as follows. Its own checks followed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1644 s
   PASS  drc          3 of 3 items passed, 6558 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=289.9 period_ns=0.709 setup_slack_ns=0.009296
            hold_slack_ns=0.003591 ...
   SIGNOFF PASS gemv_slice_c3: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, record

The worst drop was 1.42% on VSS and 1.31% on VDD, and the workload drew
289.9 mW at TT, 1.2 mW under C1. The table below gives C3 against C1's
recorded sign-off.

=======================  ==============  ==============
Figure                   C1 (r32)        C3 (r65)
=======================  ==============  ==============
Setup WNS                +5.6 ps         +9.3 ps
Hold WNS, 10 ps          +0.6 ps         +3.6 ps
Power, workload, TT      291.1 mW        289.9 mW
Cell area                19,182.8 um2    18,807 um2
Synthesized cells        96,651          98,029
Spare cells              1,350           none
=======================  ==============  ==============

The crossing slack that ``scripts/crossing_slack.tcl`` read on this run's
parasitics matched its worst setup and hold at every corner, and gives the
ctl_clk pin offsets of the integration notes, section 3. Not checked:
C3's hand-off views, and the reason for the 8,836 VSS segments that its
grid cuts otherwise than C0's (``check-grid-c3``).

