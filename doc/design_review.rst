.. ======================================================================
.. design_review.rst    findings of the plan reviews
.. ======================================================================

=========================
GEMV Slice Design Review
=========================

1 Scope
=======

The plan was reviewed twice against the requirements, each time by readers
who had no part in it. They worked concrete cases through the plan and
reported the faults that they could show. The plan and the specification
were fixed as listed below. A test named here is a run of the top-level
testbench (``+test=NAME``), and a run is a layout or sign-off run recorded
under runs/.

2 First review
==============

The table below lists the findings of the first review.

====  ========  ===============================  ================================  =========================
Item  Severity  Failing case                     Fix                               Covered by
====  ========  ===============================  ================================  =========================
R1    high      The active level file loaded at  The active file loads when the    test ``tables``
                the half swap serves columns     new group's first word enters     (swap_tables case)
                8,188 to 8,191 with the next     the index word register, marked
                row's table.                     by a group-start flag.
R2    high      A registered ``m_res_tready``    ``m_res_tready`` drives the east  test ``east_ready``
                loses or repeats a beat.         port registers' load enable
                                                 directly.
R3    high      A matrix starts before its       The first group waits for         test ``vector``
                vector is complete.              ``VEC_READY``; a ``tlast`` at
                                                 a wrong count sets an error.
R4    high      A reload reads a table before    Stream order: a reload starts     test ``tables``
                its write lands, or after a      after every earlier table write,  (reload_old, reload_new,
                later table overwrote it.        and later table beats wait for    wrap_300)
                                                 a pending reload.
R5    high      A port accepts a beat as its     Resets pass a synchronizer on     tests ``reset_core``,
                logic enters reset.              both edges; ports close one       ``reset_ctl``,
                                                 cycle before the logic resets.    ``reset_both``
R6    high      A last group of fewer than       A group of R rows interleaves     test ``shapes``
                LANES rows never starts.         over R lanes; unused lanes are    (partial_9, partial_15)
                                                 gated, their slots zero.
R7    medium    Odd lane counts overload a       ``s_idx_tready`` drops for a      parameter test at
                write channel and the result     cycle on a busy channel; the      LANES 4, 5 and 9
                buffer.                          buffer holds 2 x ceil(LANES/8)
                                                 beats.
R8    high      B0 cannot fix every net between  A0 repairs to 90 ps transition    each stage's summary
                90 and 120 ps and every hold     and 10 ps hold uncertainty.       reports nets over 90 ps
                path at 5 ps within 3% of the                                      and hold at 10 ps (runs
                instances.                                                         r05 to r09)
R9    medium    Crossings between ctl_clk and    Crossings are repaired like any   sign-off hold at FF in
                core_clk miss hold at the fast   other path and counted in the     func, which times the
                corner.                          hold-buffer share.                crossings as single-cycle
                                                                                   paths (run r08)
R10   medium    A block share of 2% of IR drop   The block keeps its own share     ``make check-ir-share``
                leaves too little for the top    (section 3, item S5).             on sign-off's drop
                level.
R11   medium    A bank gate driving two SRAM     A buffer at each SRAM clock pin,  sign-off's clock check;
                clock pins exceeds 60 ps of      behind its bank gate.             ``make check-clock-slew``
                slew.
====  ========  ===============================  ================================  =========================

3 Second review
===============

The table below lists the cases of the second review, each of which held
for the plan.

====  ========  ===============================  ================================  =========================
Item  Severity  Failing case                     Fix                               Covered by
====  ========  ===============================  ================================  =========================
S1    high      Port ready and valid cleared     A third synchronizer stage. The   tests ``reset_core``,
                from a metastable first stage    ports clear from stage 2 and the  ``reset_ctl``,
                can open a port while its logic  logic resets from stage 3, so     ``reset_both``; the
                is still in reset.               stage 1 drives only stage 2.      crossings check
S2    high      Index beats of the next matrix   Index beats are accepted only     test ``shapes`` (index
                are accepted with the previous   for a started matrix, whose       beats before START)
                matrix's shape and row base.     shape is captured at START.
S3    medium    Whether a complete vector        ``CTRL.KEEP_VECTOR``, captured    test ``vector``
                serves the next matrix is        at START, selects reuse; the
                undefined.                       vector is otherwise used up at
                                                 the end of the matrix.
S4    high      The fused sum under              A 32-bit alignment window below   model tests; test
                cancellation has two readings.   the largest product, discarded    ``specials``
                                                 bits, one FP32 rounding.
S5    medium    The IR-drop split counts only    The split is derived from SRAM    ``make check-ir-share``;
                SRAM current, and the block      and logic power (integration      the integration notes
                share is not checked.            notes), and the project checks
                                                 the block share.
S6    medium    Clock slew limited at the        The tree is built to 60 ps at     ``make check-clock-slew``
                typical corner passes there and  the slow corner, and every        (run r06)
                fails at the slow one.           clock-tree pin is measured at
                                                 each corner and mode.
====  ========  ===============================  ================================  =========================

4 Review of the ctl_clk delay chain
===================================

In runs r12 and r13 the chain of BUFx2 cells that balances ctl_clk against
core_clk was replaced by a loop of wire driven by BUFx12f buffers and
followed by BUFx4 stages (the runs record, runs r12 to r16). That change of
clock structure was reviewed in the same way as the plan, by a reader who
had no part in it, on the layouts of runs r12 and r13. The table below
lists the findings and what became of them. The loop was later dropped,
because sign-off's timer read it 50 ps faster than the flow's (run r14).

====  ========  ===============================  ================================  =========================
Item  Severity  Failing case                     Fix                               Covered by
====  ========  ===============================  ================================  =========================
C1    high      The loop is estimated on M5 but  The loop is dropped and the       runs r14 and r16
                routed on M6, so extraction      chain is of cells again. The
                reads it 31 ps faster at SS. In  route stage corrects the chain
                run r13 ctl_clk came 29.4 ps     on extracted wires (C2).
                early at SS before correction.
C2    medium    The route stage could only add   It adds or removes a buffer       route stage of run r16
                a buffer, not remove one, and    while the worse corner comes      (two buffers removed);
                no stage failed on a gap over    closer, and fails the flow above  a gap over 20 ps stops
                20 ps.                           20 ps.                            the flow
C3    low       The clock stage printed the      The balance is printed after      clock-stage log of run
                balance before legalization.     legalization.                     r16
C4    low       The specification, integration   Updated for the structure that    this document set
                notes and pending list still     was kept.
                described the earlier chain.
C5    low       The added-cell breakdown had no  The chain's names join the clock  ``make added-cells``
                class for the new chain's        tree class.
                cells.
C6    low       Attempt 2's clock-pin slew came  Noted in the runs record. Its     runs record, runs r12
                from its ctl_clk chain, not      SRAM lag alone rejects it.        to r16
                from the SRAM branches.
====  ========  ===============================  ================================  =========================

The reviewer found no fault in the typical corner (ctl_clk 4.6 ps early in
run r12), the loop's slew (19 to 22 ps at SS), the crossings in func and
shift, the AXI4-Lite port budget, scan shift, the loop's power (about
40 uW) or routing congestion at the south edge.

5 Review of the C0 floorplan
============================

The plan for revision C0 (the specification, section 9.4) was reviewed in
the same way, by a reader who had no part in it, on the layouts of runs
r18 to r20 and on run r16. The reader worked the channels' and the spine's
tracks against the pins and buses that cross them, the port paths, the
halos and the drop on the smaller grid. The table below lists the findings
and what became of them.

=====  ========  ===============================  ================================  =========================
Item   Severity  Failing case                     Fix                               Covered by
=====  ========  ===============================  ================================  =========================
C0-1   high      A0's grid on a 7.7% smaller      The grid is kept, and the drop    sign-off's ir check and
                 core: the drop scales to about   is measured on C0.                ``make check-ir-share``
                 1.48 to 1.49% against the 1.5%                                     on C0 (1.23% in the
                 share (estimate).                                                  whole sign-off of run
                                                                                    r20)
C0-2   medium    The spine gives 1,279 M4 and M6  None. Its use is recorded with    runs r18 to r22 routed
                 tracks against 1,572 in A0, and  each run.                         with no overflow and no
                 the routed wires take up to 74%                                    violations; the runs
                 of them at one cut (A0 60%).                                       record of C0's floorplan
C0-3   medium    The reason given for the lane    The reason is corrected: the      this document set
                 channels' width is not borne     activation channel keeps 14.4 um
                 out: the activation SRAM         for its pins, and its address
                 address paths miss by 120 ps     registers stand 50 to 90 um
                 before repair also at 14.4 um.   east of the macros.
C0-4   low       Channel tracks hold with less    None.                             runs r18 to r22 routed
                 margin: up to 63% use at the                                       clean
                 spine's edges (A0 60%).
C0-5   low       The SRAM grid's halo lets 28     Accepted: the router reaches      router violations, runs
                 core M5 strap segments into the  every pin.                        r19 to r22
                 pin-side halo.
C0-6   low       The pin-side halo was said to    The reason is corrected to pin    this document set
                 serve hold cells on SRAM paths,  access.
                 but no SRAM input has one.
C0-7   low       The west inputs carry an 81 ps   Checked first in C0's sign-off.   sign-off's slack check
                 hold cell and had +2.4 ps at                                       on C0 (worst setup
                 the clock stage.                                                   +25.7 ps in run r20,
                                                                                    +20.4 ps in run r22)
C0-8   low       The specification lacked C0's    Section 9.4 of the                the specification, the
                 floorplan section, and the       specification, C0's pin table     integration notes,
                 integration notes C0's pins and  and section 7 of the              ``make own-checks-c0``
                 drop.                            integration notes.                (pin order)
=====  ========  ===============================  ================================  =========================

The reader found no fault in the port paths' pin-to-register distances,
the taps and rails next to the macros, or the tracks of the center
channel.

6 Review of the C1 change
=========================

The plan for revision C1 (the specification, sections 4.5 and 9.5, the RTL
patch and the ECO's scripts) was reviewed by a reader who had no part in
it, on the layouts of runs r23 and r24 and on C0's final DEF. The reader
worked the paths from the lanes' rounding to the status register and its
read by ctl_clk, each reset and the W1C write cycle by cycle, the change
budget and the spare spacing against the channels. The table below lists
the findings and what became of them.

=====  ========  ===============================  ================================  =========================
Item   Severity  Failing case                     Fix                               Covered by
=====  ========  ===============================  ================================  =========================
C1-1   high      A west strip row at (2.2, 54.3)  A grid point with no room tries   ``make check-spares``:
                 um was 41.5 um from the nearest  points a quarter and a half of    54 of 54 grid points
                 group: 11 of 54 grid points got  the pitch around it.              took a group in run
                 no group (run r24).                                                r32, farthest row point
                                                                                    30.6 um
C1-2   high      Lane 2's flag register missed    The copied gates on a short path  sign-off's slack check
                 setup by 36.0 ps at SS: seven    take SLVT twins, and each new     on C1 (+7.0 ps in the
                 copied gates (174 ps in LVT)     flop starts at its D driver. The  whole sign-off of run
                 follow the merge stage's adder,  specification's claim of no       r31)
                 and the flop stood 22 um from    added logic level is corrected.
                 its driver (run r23).
C1-3   medium    ``sat_taken`` stood 64 um west   New flops start at their D        run r32 (placement of
                 of ``m_res_tvalid``, pulled by   drivers, so the reset's far       ``sat_taken`` in the
                 the reset's pins, and its clock  pins no longer pull them.         east strip); ``make
                 pin had 54.3 ps of slew                                            check-clock-slew`` on C1
                 (run r24).
C1-4   medium    The spare flops were plain       The spare flops are SDFHx1 with   ``make check-spares``
                 DFFHQNx1, so a fix that used     every input tied low.             (spare masters)
                 one would add a flop off scan.
C1-5   low       The group's contents rested on   The figures are corrected (14     this document set
                 wrong figures: a lane took 14    gates and 8 inverters in a
                 gates and 8 inverters, not       lane), and a fix of a lane's
                 about four.                      size draws on two groups (four
                                                  flops, 38 gates).
=====  ========  ===============================  ================================  =========================

The reader found the RTL's set, clear and reset behaviour as the
specification states it: the read at edge k + 2 sees a beat taken at edge
k, a write of 1 at edge w clears the bit at w + 2 and loses to a set at the
same edge, a write with byte 1's strobe low does not clear, a core reset
clears the bit and a ctl reset keeps it. The change of run r24 was 442
instances, 0.32% of C0's logic cells, most of them 376 repair buffers for
one 36 ps miss, which run r26 no longer needs (88 instances).

7 Review of the C2 change
=========================

The plan of revision C2 (the specification, sections 4.6, 7.2 and 9.6,
the interface, sections 2.1, 2.3 and 3.2, the RTL patch, the map onto the
spares and the mask plan) was reviewed independently on the map and trial
layout of run r34, before the runs that followed. The write of SAT_MASK
against a saturated beat, both resets and the reads that follow them were
worked cycle by cycle on the patched RTL, the scan chains of the trial
netlist were traced and shifted, its six changed next states were proved
against the RTL, and the trial layout was timed and put through sign-off's
frozen check. The RTL behaved as the specification states in every case
worked. The table below lists the findings, with what was done and what
covers each. Items whose last column reads "open" are not yet closed.

=====  ========  ==============================================  ====================================  ============================
Item   Severity  Finding                                         Action                                Covered by
=====  ========  ==============================================  ====================================  ============================
C2-1   high      The patch missed setup at SS on both paths of   From run r38 the patch keeps C1's     sign-off's slack check on
                 the mask in run r34: -342.5 ps from             logic on the late paths (forms of     run r51 (36 of 36 items)
                 s_axil_awaddr[5] to the mask's D and -74.6 ps   the specification, section 9.6), and
                 from the mask to errors[4], against the         the read data and mask logic sit in
                 stage's +5 ps. The spares and their wires took  group 5. Run r51's patch meets +71.7
                 720 ps of the write path's 540, and the         ps at SS; sign-off read +5.6 ps,
                 crossing loses 91 ps to skew between the two    C1's figure.
                 trees.
C2-2   high      117 pins exceeded the 90 ps transition limit    A C1 net is read from the copy that   sign-off's electrical check;
                 at SS and 29 at FF in run r34, where C1 had     its driver carries best, long nets    open, listed in
                 none. The worst were C1 nets that gained a far  get buffer chains and the new flop's  signoff/pending with the
                 pin, such as sat_taken's output read 92 um      scan link leaves from its repeater.   runs record, revision C2
                 away, and x1 spares driving across the 36 um    Run r51 has 7 nets over 90 ps in the  ECO, section 6
                 group pitch.                                    stage and 4 at sign-off, up to 333
                                                                 ps on net226491.
C2-3   high      make lec_c2 could not run: the copy without     strip_spares keeps a tie cell whose   make lec_c2 on run r51
                 spares lost a TIELO whose net a used OAI22      net a kept spare reads. The swapped   (proved, 35 s) and make
                 still reads, and the planted swap named a       copy trades pins A1 and B of          lec_c2
                 spare that the map no longer used.              c1_spare_5_22, an OAI21 of read bit   LEC_C2_NETLIST=swapped
                                                                 2 in the final map.                   (NOT-EQUIVALENT at
                                                                                                       s_axil_rdata[2]); the
                                                                                                       verification plan, section
                                                                                                       7.4
C2-4   medium    Sign-off's frozen check failed on clock_tree    The map uses no TIEHI spare from run  sign-off's frozen check on
                 for the used spare flop c1_spare_5_5, with the  r39 on, and the except list names     run r51: 14 of 14 items, 0
                 except list empty, and gave cells_added 2.      the mask's flop with its reason.      cells added, removed,
                                                                                                       resized and moved
C2-5   medium    The stage timed only paths through spare        The stage reports the whole design's  sign-off's slack and
                 outputs, so the new scan link, the rebuilt      setup and hold at each corner beside  transition checks; a gate on
                 link net of clear_pulse[4] and C1's paths on    the patch's paths and stops on the    every changed net is open
                 nets that gained a pin were judged only by the  patch's targets.
                 whole design's figures.
C2-6   medium    The stage passed with the router checker's      Nets that lose a pin are routed       sign-off's routing check
                 faults of form (137 dead ends, 18 overlaps, 2   again below V4 and joined at every    (opens trace), which passed
                 opens and 2 ties in run r34). One open, at      V4 via, which took the faults of      all 6 items on run r36; a
                 c1_spare_5_18/B2, was seen to be a via that     form to 52 in run r36. Sign-off's     trace of its own in the
                 does land on its pin.                           routing check remains the judge.      stage is open
C2-7   medium    The specification said that the core reads the  Section 4.6 states that the mask is   bench run axil (w - 1 to w +
                 mask as it reads KEEP_VECTOR, which is sampled  read at every edge over a timed       3); sign-off's slack check
                 only when a matrix starts. The rule for edges   single-cycle path, on which the rule  for the path
                 w and w - 1 holds only while the 709 ps         rests.
                 crossing meets timing.
C2-8   medium    The map spread over groups 5, 6, 14 and 23,     Gates with the fewest masters are     map.rpt of run r51; the runs
                 the mask's D cone running about 130 um, with    placed first, then moved and swapped  record, revision C2 ECO,
                 the true mask's inverter 35 um from the flop.   to shorten wiring. Run r51 uses       section 3
                                                                 groups 5, 14 and 23, 19 of its 23
                                                                 spares in group 5.
C2-9   low       map.rpt counted gate types under their first    map.rpt counts the masters of the     map.rpt
                 master, not the spares used.                    spares used.
C2-10  low       The specification listed fewer forms with tied  Section 9.6 gives every form in a     c2_map.py's check of each
                 inputs than the map uses.                       table.                                form against the Liberty
                                                                                                       function
C2-11  low       The interface still called SATURATED C1's       The interface's rows name C1 and C2   this document set
                 alone and did not say that SAT_MASK acts at     and the mask, and section 7.2 says
                 once while BUSY, and the specification's reset  that the transaction lost is one
                 table spoke of a lost transaction beside the    whose response has not been given.
                 new sentence on a write taken before the
                 reset.
C2-12  low       Chain 15 grows from 81 to 82 flops and turns    Chain 15 holds 82 flops in true       make check-scan on run r51
                 from inverted to true.                          polarity in run r51, and shifts as    (16 of 16 chains)
                                                                 delivered.
C2-13  low       The old next-state drivers of s_axil_rdata[2]   The unloaded drivers stay, as a       mask_diff.py; sign-off's
                 and errors[4] are left with no load, the        metal-only change must leave them.    frozen check; bench run
                 splice does not check the layers of the         mask_diff.py fails on any change on   reset_ctl (verification
                 router's wiring, and no bench run writes        a held layer. The bench writes        plan, section 7)
                 SAT_MASK at the third ctl_clk edge of a ctl     SAT_MASK, 1 and 0, at the third
                 reset.                                          ctl_clk edge of a ctl reset.
=====  ========  ==============================================  ====================================  ============================

8 Review of the C3 change
=========================

The plan of revision C3 (the specification, sections 3.4, 4.1, 7.2 and
9.7, the interface, section 3.2, and the RTL patch) was reviewed
independently on the trial layout of run r58. START, both resets, writes
while ``BUSY``, the last result beat and the vector's ``tlast`` beat were
worked in every order, cycle by cycle, on the patched RTL and on run r58's
routed netlist, and the trial layout was timed. The RTL behaved as the
plan states in the cases worked, apart from items C3-2 to C3-4. The table
below lists the findings, with what was done and what covers each.

=====  ========  ==============================================  ====================================  ============================
Item   Severity  Finding                                         Action                                Covered by
=====  ========  ==============================================  ====================================  ============================
C3-1   high      Run r58's netlist judged a started matrix's     The patch proves each register whose  sign-off's equiv check; bench
                 vector against the live COLS: after a COLS      D input reads a new register and      run reset_ctl on the netlist
                 write or a ctl reset while BUSY it read STATUS  whose random values did not change,   (gatesim)
                 0x401 and never cleared BUSY. The patch had     or takes it as changed (the runs
                 left vec_ready, err_vec_len and s_act_tready    record, revision C3 ECO). From run
                 on C1's logic, and matrix_beats drove nothing.  r59 the three registers are patched.
C3-2   low       The specification stated the vector rule by     From run r62 the buffer holds the     the specification, section
                 BUSY and the matrix's start, while the RTL      length in one register, which         3.4; no bench run counts a
                 judges a tlast counted in the cycle after the   follows COLS one edge late and takes  tlast in that cycle
                 START is found against the START's copy.        the START's copy while BUSY is set,
                                                                 and the rule is stated so.
C3-3   low       A beat held at the west port is counted when    Section 3.4 and the interface say     the specification, section
                 it leaves the buffer after BUSY clears, so a    so.                                   3.4; not tested
                 held tlast beat is judged against COLS as it
                 stands then, not when it was taken.
C3-4   low       A kept vector is not judged again against the   Section 3.4 and the interface say     the specification, section
                 next START's COLS, which the documents did not  so. C1 behaves the same.              3.4; not tested
                 say.
C3-5   low       C3 reads REVISION 0x00, as A0 to C1 do, so      The interface, section 2.3, states    open: a revision field would
                 software cannot tell whether the mended rules   it. No field was added, since the     be a new feature
                 hold.                                           change mends faults only.
C3-6   low       Run r58's worst path at SS read -3.9 ps in the  Sign-off's extraction decides, as     sign-off's slack check
                 flow against C1's -3.4 ps, lane 7's flag,       for C1, whose sign-off read +5.6 ps.
                 which the patch does not touch.
=====  ========  ==============================================  ====================================  ============================
