.. ======================================================================
.. verification.rst    verification plan of the GEMV slice
.. ======================================================================

===============================
GEMV Slice Verification Plan
===============================

1 Approach
==========

The reference model (``model/gemv_model.py``) computes each row bit for bit
from the numerics of the specification, with exact fractions. Its own tests
use hand-worked values. A generator writes the test cases under
``tests/cases`` from the model, and the top-level testbench reads them.

The testbench was written from the specification and the interface
document, apart from the RTL. It drives the three streams and the
AXI4-Lite port, checks every result beat, its order and ``tlast``, the
status and error bits, and the handshakes, and ends each run with
``BENCH PASS``. Sign-off runs it in Verilator, and it also runs in the
four-state simulator.

2 Testbench runs
================

The table below lists the runs.

=====================  ======================================================
Run                    What it checks
=====================  ======================================================
workload               32 rows of 8,192 columns at full rate; prints the
                       steady-state cycles between result beats
                       (``FIGURE group_cycles``, goal 2,048)
random, two seeds      random gaps on both input streams and random east
                       ready over several matrices
east_ready             east ready toggling every cycle and in patterns;
                       every beat taken exactly once
vector                 a vector sent with pauses after an early START,
                       a ``tlast`` at a wrong count, KEEP_VECTOR set and
                       clear, a vector beat while a matrix holds its vector
tables                 active-table swap at the group boundary, tables sent
                       just ahead of their group, 300 rows with wrapping
                       table addresses, a table beat behind a pending reload
shapes                 last groups of 1 and 7 rows, shape and START errors,
                       a misplaced index ``tlast``, index beats before START
specials               NaN, infinities, saturation, subnormals, the fused
                       sum's window, rounding ties
reset_core             core reset alone in mid-traffic at several phases,
                       at the minimum length, with a transfer in the first
                       cycle after; a reset at each cycle between a group's
                       last index read and its result beat
reset_ctl              ctl reset alone during an AXI4-Lite transaction and
                       a running matrix
reset_both             both resets together, and a START pulse meeting a
                       core reset in each of its cycles
axil                   register access, byte strobes, unmapped addresses, a
                       read and a write to one register in one cycle, an
                       error bit cleared around the cycle that sets it
=====================  ======================================================

3 The project's own checks
==========================

The table below lists the checks that the project runs beside sign-off,
because sign-off does not measure them.

=========================  ==================================================
Check                      Limit or purpose
=========================  ==================================================
Lane-count test            the testbench at LANES = 4, 5 and 9
Four-state reset check     no control output unknown after reset
Latency                    at most 16 cycles from the last index read of a
                           group to its result beat
Scan shift                 every chain shifts its pattern end to end
SLVT share                 at most 28% of cells
Hold-buffer share          under 7% of cell area
Clock-tree slew            every clock-tree pin under 60 ps at each corner
                           and mode
Block IR share             the block's own drop within its share of 3%
Floorplan and scan         utilization, pin sides, macro orientation and
                           columns, chains, routing layers
C0 pin order               C0's pins on A0's edges, layers and order, and
                           its pin table equal to the committed one
C0 feed points             the feed points of C0's sign-off configuration
                           on C0's M7 straps
GDS digest                 one sha256 for every GDS written from one DEF,
                           with the dates of BGNLIB and BGNSTR zeroed
=========================  ==================================================

The checks run on A0 (``make own-checks``), on B0 (``make own-checks-b0``)
and on C0 (``make own-checks-c0``), each on its own layout, constraints and
sign-off report. The two C0 rows are C0's alone. ``make gds-digests``
prints the GDS digest of A0, B0 and C0, and of C1 where its GDS exists.

4 Faults in the own checks
==========================

Each own check is seen to fail once on a realistic bad input. Sign-off's
faults check plants every fault in a copy of the project and its build,
after the same check has passed on a clean copy, and counts it as caught
when the check exits with an error and prints the expected text. The
faults are listed at the end of the sign-off configuration, and a script
under ``tests/faults`` damages the file that the check reads. A whole
sign-off empties its own report until it ends, so the IR share is checked
on an excerpt of run r10's report, kept beside the faults. The scan and
clock-slew checks take about two minutes each, so their faults are
planted at a release alone.

The table below lists the faults, planted in the layout of run r10.

==================  ===========================  =====================  ==========
Check               Bad input                    Printed on failure     Planted by
==================  ===========================  =====================  ==========
Latency             two register stages between  ``latency_cycles 17``  sign-off
                    the lanes and the result
                    packer in the RTL
Scan shift          the scan input of one flop   ``scan: FAIL``         release
                    of chain 15 left open in
                    the final DEF
SLVT share          every LVT cell of the final  ``vt_share: FAIL``     sign-off
                    DEF swapped for its SLVT
                    twin (41.7%)
Hold-buffer share   two more of every hold       ``hold_buffers:        sign-off
                    buffer in the final DEF      FAIL``
                    (9.42% of cell area)
Clock-tree slew     the leaf buffer with the     ``SS FAIL``            release
                    most clock pins (49)
                    swapped from BUFx12f to
                    BUFx2 (185.5 ps at SS)
Block IR share      the drop in an excerpt of    ``ir_share: FAIL``     sign-off
                    run r10's sign-off report
                    scaled by 1.35 (1.84% on
                    VDD)
Floorplan and scan  one SRAM of the placed DEF   ``FAIL  macro          sign-off
                    turned from FN to FS         orientation``
Flow gate           12 router violations in the  ``FAIL  router         sign-off
                    route report                 violations: 12``
==================  ===========================  =====================  ==========

Sign-off plants all eight of A0's faults, the two marked release only in a release run,
so no check needed a recorded demonstration. A release run cannot be
limited to one check, so the eight were tried together with their release
marks taken off in a working copy, and the faults check caught all eight
in 262 s on two cores and in 252 s on four. Without the release faults it
caught the other six in 36 s on four cores. The scan and clock-slew checks
print a FAIL line of their own, so that the expected text does not depend
on the layout. In the sign-off of run r16 the faults check caught the six
faults that are not marked for release, on that layout. The lane-count
test and the four-state reset check have no planted fault.

C0's configuration plants two more faults in C0's final DEF, for its own
two checks. Sign-off's faults check caught both in 13 s on C0's layout of
run r22. The table below lists them.

==================  ===========================  =====================  ==========
Check               Bad input                    Printed on failure     Planted by
==================  ===========================  =====================  ==========
C0 pin order        ``s_idx_tdata[0]`` and       ``pin_order: 2 pins    sign-off
                    ``[1]`` swapped on the       differ``
                    north edge
C0 feed points      the first VDD strap on M7    ``check-feeds: the     sign-off
                    moved 1.08 um east           feed points``
==================  ===========================  =====================  ==========

Three scripts have no planted fault and were seen to fail by hand, on C0's
inputs of run r22. Each exited with status 1 on the bad input below and
with 0 on the good one. The flow gate ran with ``--revision c0``. The
region usage script passed a DEF cut inside its nets at first, with no
track use in any region, so it now requires the DEF's ``END DESIGN``. The
table below lists the runs.

==================  ===========================  ==========================
Script              Bad input                    Printed on failure
==================  ===========================  ==========================
C0 flow gate        C0's final summary with      ``FAIL  setup WNS, slow:
                    setup WNS, slow at -1.0 ps   -1 (min 0)``
Region usage        C0's final DEF cut at        ``no END DESIGN, so the
                    100,000,000 of 179,407,730   file is cut short``
                    bytes, inside its nets
GDS digest          C0's GDS cut at 100,000,003  ``cut short at byte
                    bytes                        100000000 of 100000003,
                                                 before ENDLIB``
GDS digest          C0's final DEF given as the  ``first record is 0x5253,
                    GDS                          not HEADER``
==================  ===========================  ==========================

The GDS digest must also ignore the dates and still tell layouts apart.
A0's GDS from a parallel build and the one in release 1.1's build folder
were written seven hours apart from the same DEF (sha256
93f868531fbe0d51...). They differ in 1,764 bytes, every one of them in
the dates of BGNLIB and BGNSTR, and give the same digest. A third write
of that DEF four minutes after the first gave it again. Moving one vertex
of one boundary in C0's GDS by one database unit changed its digest:

.. code-block:: text

   94bb0628f3a3ea0a4b2e30e756cb84f52ccbe9f2ae81e1f5cd586c8ca6b83e68  A0, written at 03:14
   94bb0628f3a3ea0a4b2e30e756cb84f52ccbe9f2ae81e1f5cd586c8ca6b83e68  A0, written at 10:00
   94bb0628f3a3ea0a4b2e30e756cb84f52ccbe9f2ae81e1f5cd586c8ca6b83e68  A0, written at 10:04
   b9f822dd3ac3d1f899078de0c8a9a6e13752790b1c68700d41e525b31670ce4d  C0
   42830bdbc571629f82a60b4c8a7ae421e322ec5cb7467a2d2a7a393faaa35fd1  C0, one vertex moved

C1's configuration plants two faults in C1's final DEF, for two of its
own checks: ``s_idx_tdata[0]`` and ``[1]`` swapped on the north edge,
which ``make check-pin-order-c1`` reports as ``pin_order: 2 pins differ``,
and the 450 spare cells west of 105 um taken out, which ``make
check-spares`` reports as ``spare_table: FAIL``. Both were tried by hand
on a copy of run r32's DEF and failed as planted.

C1's own checks and its netlist patch were seen to fail by hand on C1's
inputs of run r31, each with status 1 on the bad input below and 0 on the
good one. The patch script's proofs fail in every run that matches a net
wrongly: in run r31 they refuted 14 of the matches that simulation had
found, and the patch was made without them. The table below lists the
runs.

==================  ===========================  ==========================
Script              Bad input                    Printed on failure
==================  ===========================  ==========================
Spare table         C1's final DEF without 30    ``farthest row point
                    of its 54 spare groups       198.7 um from a group``
C1 pin order        C1's final DEF with          ``pin_order: 11 pins
                    ``m_res_tdata[5]`` moved     differ``
                    2 um north
Netlist patch       the simulated match of       ``barred: _102760_ is not
                    ``_102760_`` to C0's         _104226_``
                    ``_104226_``
==================  ===========================  ==========================

5 Known gaps
============

The sign-off mutant check catches 29 of 30 mutants over all modules and
19 of 20 in control logic. Both survivors change ``m_res_tdata`` only while
``m_res_tvalid`` is low, where the interface leaves the data undefined, so
no test of the specified behaviour can see them. One inverts a bit of the
zero that fills an unused lane's slot, in the slot of lane 0, which always
takes part. The other removes the reset of lane 6's last-word flag. After a
core reset that flag raises lane 6's result valid once more, but the packer
marks a beat by lane 0's valid alone, so only slot 6 of an invalid beat
changes. The reset test does fail when the same reset is removed from
lane 0.

The rule that an error bit set and cleared in the same cycle stays set is
tested by a sweep of the clear against the error. The specification does
not give the core edge at which a clear acts, so at the offset where the
two meet the testbench accepts either outcome, and a design in which the
clear wins would pass.

The 15-cycle latency is measured by the latency check and not by the
testbench, which cannot see the index reads. The largest shape (65,535 rows
of 8,192 columns) is started but not run to the end.

6 Revision C1
=============

Revision C1 adds the ``SATURATED`` status bit. Its RTL, model and
testbench are the frozen ones with C1's patches applied, in copies that
``make c1-src`` writes under C1's build folder together with the cases of
the patched model. The frozen testbench and cases keep serving A0, B0 and
C0, and the patched testbench runs on C1's RTL alone.

6.1 Model and cases
-------------------

The model gives every row a saturation flag. It is set where the exact sum
of the row's partial sums is finite and rounds above 65,504 in magnitude,
the saturated row of the rounding table (the specification, section 5.5).
Beside its ``results.hex`` every case gets ``saturated.hex``, with one
hex digit (0 or 1) a line, line r for row r. The other case files are
byte-identical with the frozen ones. Among them only rows 7 and 8 of
``specials`` saturate, and the generator asserts this.

The new case ``saturation`` has 19 rows of 64 columns, built as
``specials`` is. Columns 0 to 7 and 10 to 23 hold 1.0, columns 8 and 9
hold 2^15, and the generator asserts each row's result and flag. The table
below lists the rows.

===  ======  ====  ===========================================================
Row  Result  Flag  Exercises
===  ======  ====  ===========================================================
0    7BFF    0     65,504 exactly
1    FBFF    0     -65,504 exactly
2    7BFF    0     65,519.9375 in one group, rounded down to 65,504
3    FBFF    0     -65,519.9375 over both partial sums
4    7BFF    1     65,520 over both partial sums, a tie rounded up
5    FBFF    1     -65,520 in one group
6    7BFF    1     65,520.0625
7    FBFF    1     -65,535 over both partial sums
8    7BFF    1     2^15 x 2^15
9    FBFF    1     -2^30 + 65,504
10   7BFF    0     partial sums 131,008 and -65,504, merged to 65,504
11   7BFF    1     65,519.99609375 + 2^-9 in one group, a tie that the FP32
                   sum rounds up to 65,520
12   7BFF    0     65,519.99609375 + 2^-10 in one group, which the FP32 sum
                   rounds down
13   7C00    0     +infinity
14   FC00    0     -infinity
15   7C00    0     +infinity beside a partial sum of 65,520
16   7E00    0     NaN beside a partial sum of 65,520
17   7E00    0     infinities of both signs
18   0000    0     no levels
===  ======  ====  ===========================================================

6.2 Testbench
-------------

Every expected result beat carries the OR of its rows' flags. The
testbench keeps its own value of ``SATURATED`` after each core_clk edge,
from the beats it takes, the writes of 1 to bit 12 and the core resets, by
the rules below. Every comparison of a whole STATUS read, in the old tests
and the new, takes bit 12 from this record, and every run ends by comparing
``BUSY`` and ``SATURATED``.

==================================  ==========================================
Event                               Effect on the bit
==================================  ==========================================
saturated beat taken at edge k      set at edge k+1
write of 1 taken at edge w          cleared at edge w+2, unless a beat sets
                                    it at that edge
core reset low from edge R+1        clear at edges R+4 to R+L+3
STATUS read taken at edge r         returns the value after edge r-1
==================================  ==========================================

A test holds the east port and lets one beat go at a chosen edge, so each
beat's edge is known exactly. The table below lists the tests of
``SATURATED`` by run.

==========  ==================================================================
Run         What it checks
==========  ==================================================================
specials    the bit cleared before every matrix of the run, including
            ``saturation`` at every row shift, and read after it: set for
            ``specials`` and ``saturation``, clear for ``nan_activation``,
            ``inf_activation`` and the rest; then ``saturation`` beat by
            beat, as it stands (its short last group follows saturated
            rows) and with each row alone in its group, the bit read after
            every beat and cleared where set
axil        writes of 0, of 1 without byte 1's strobe, and of 1 beside
            ``ERR_START``; reads at edges w, w+2 and w+4 of a clear; a beat
            taken at edges w-1 to w+6 of a clear (cleared up to w, set from
            w+1); reads at edges k-2 to k+5 of a beat, with k on and
            between ctl_clk edges (clear up to k+1, set from k+2)
reset_core  the bit set, then a core reset of 8 cycles while beats that do
            not saturate flow; reads at edge R+5 and at the first ctl_clk
            edge from R+12, where the ports open, return it clear. Then,
            with the bit clear, a saturated beat taken at edge R+1, R+2
            or R+3 of a core reset of 4 cycles, R even, and a read at
            R+5 that returns it clear, because the set at R+4 loses to
            the logic reset
reset_ctl   the bit set, then a ctl reset while the matrix runs; a STATUS
            read waiting behind held read data is taken in the first cycle
            after the reset and returns it set. Then a write of 1 to bit
            12 taken at ctl edge Rc+1, Rc+2 or Rc+3 of a ctl reset of 4
            cycles, which clears the bit, the one at Rc+3 with its
            response lost
others      the bit at the end of the run; ``random`` and ``east_ready``
            play ``specials``, so their bit ends set
==========  ==================================================================

Ctl edges are counted from Rc in the same way as core edges from R, so
the ctl logic reset acts at ctl edges Rc+4 to Rc+L+3 and the AXI4-Lite
port takes its last transfer before the reset at Rc+3. The core reset
test also reads the bit inside every core reset of its run. The new
steps work at every lane count, and the watchdogs of reset_ctl and axil
were raised for them.

6.3 Results
-----------

On the frozen RTL, whose bit 12 reads 0, sign-off's bench check passed 9
of its 16 items. Seven runs failed on bit 12 and no other way: specials,
reset_core, reset_ctl and axil at their first read of a set bit, random
(both seeds) and east_ready at the end of the run. On C1's RTL all twelve
runs passed, with 2,048 cycles a group in the workload run, in 19 s for
the whole check, of which 0.75 s is simulation. They also passed in the
four-state simulator, and in Verilator at LANES = 4, 5 and 9.

With the reset cases of 6.2 added, sign-off's function checks on C1's
patched RTL and bench (``signoff run signoff/gemv_slice_c1.toml --only
design,bench,coverage,mutants -j 4``) passed: 16 of 16 bench items, lines
100% (702 of 702), branches 98.97% (287 of 290), and 30 of 30 mutants
caught over all modules and 19 of 20 in control logic. The bench check
took 58 s, of which 0.46 s is simulation. The draw of mutants is the
one made before the new cases. The patched bench also passed in
Verilator at LANES = 4, 5 and 9, 36 of 36 runs, as 7.3 describes, and
all twelve runs passed in the four-state simulator.

Two faults were planted in copies of C1's RTL to see that each
new case fails where the design breaks its rule and that the earlier
bench does not. The table below gives the outcome over all twelve runs.

==================================================  =============  ===================================
Fault                                               Earlier bench  New bench
==================================================  =============  ===================================
``errors[4]`` loaded with ``sat_taken`` under the   12 passed      reset_core fails, since the read at
core logic reset, so that a beat at R+3 sets the                   R+5 after a beat at R+3 returns bit
bit at R+4                                                         12 set
``clear_pulse`` gated by the ctl port reset, so     12 passed      reset_ctl fails, since bit 12 is
that a clear taken at Rc+3 is lost                                 still set after a clear taken at
                                                                   Rc+3
==================================================  =============  ===================================

The survivor, number 102, holds the core logic reset (named after lane
0's port) low as the condition that clears ``last_pipe`` in lane 6. No
test within the interface's rules can catch it, for the reasons below.

- A row's last flag that is in ``last_pipe`` when a core reset falls is
  not cleared. The lane clock runs through the reset and 14 cycles after
  it, so the flag reaches ``res_valid`` of lane 6 at most 5 edges after
  a reset of 4 cycles (at edge R+L+8). A reset of 8 cycles or more shifts
  it out while ``res_valid`` is held in reset.
- Lane 6's ``res_valid`` only selects slot 6 of the packer's arriving
  beat and that slot's saturation flag. A beat arrives on lane 0's valid
  alone, and no group can give one that soon after a reset, because it
  needs a START, a complete vector and its index beats after the reset,
  and 15 cycles after its last index read.
- The lone pulse therefore changes ``m_res_tdata`` for one cycle while
  ``m_res_tvalid`` is 0, which the interface leaves undefined, and the
  packer's ``port_sat``, which acts only on a beat that is taken.

The mutated netlist that sign-off builds was compiled again, by its own
commands, with a copy of the new bench that prints every output port at
every core_clk edge, and all twelve runs were simulated with the mutant
on and off. The outputs differed at 5 of the 11,331 edges of reset_core
and at no edge of the other runs. All five fall in the reset sweep
before a result edge, and each is slot 6 of ``m_res_tdata`` (0xB14E in
place of 0) with ``m_res_tvalid`` at 0. The new reset cases do not play
it, since each resets while its only group's beat waits at the east
port, when every lane's flag has left ``last_pipe``. Only a comparison of
``m_res_tdata`` while ``m_res_tvalid`` is 0 would fail it, so the
survivor stands, like A0's two.

The equivalence check of C1's final netlist (run r32, spare cells left
out, scan held off) proved it equal to the patched RTL (``make lec_c1``
at commit ba89aca). The same check against the frozen RTL (``make
lec_c1 LEC_C1_RTL=frozen``) did not prove, and make failed with the
checker's exit code 2 after about 9 minutes. The checker
found no partner in the frozen RTL for 12 of the new registers, among
them the lanes' ``u_merge.saturated`` flags, and none in the netlist for
8 registers of the frozen RTL's synthesis. Its verdict was undecided,
not a difference with a trace, since no port showed the registers
differing within its search. A proof of the ECO's netlist against the
unpatched RTL thus fails, as it must, but the check did not name the
read data bit 12 as the difference.

To see the check end in a counterexample, a copy of C1's netlist had two
inputs of one patch gate traded (``make lec_c1 LEC_C1_NETLIST=swapped``:
A2 and B1 of ``c1_eco_g57``, the AO22 in front of ``s_axil_rdata[12]``),
and was compared with the patched RTL from the reset, with every register
that no reset sets taken equal in both designs. Checked against the
patched RTL in the usual way, the same copy was undecided, as the frozen
RTL was. From the reset the checker ended ``Verdict: NOT-EQUIVALENT (exit
1)``, "the designs differ at s_axil_rdata[12] in frame 17; suspect cell
c1_eco_g58 (AO332x1_ASAP7_75t_R)", and wrote the 17 frames as a trace. The
same check from the reset on C1's netlist as it stands
(``LEC_C1_FROM_RESET=yes``) found no difference, but ended undecided
when its search for a relation between the registers used up its budget
after 1,028 s. That netlist is proved equal by the usual check
(``make lec_c1``). The trace has not been replayed in the simulator.

6.4 Open points
---------------

A write taken at ctl edge Rc+3, whose response the ctl reset cuts, acts
as any other write (the specification, section 7.2), so a write of 1 to
bit 12 taken there clears the bit at w+2 as section 4.5 gives. The
testbench and the RTL both follow that rule.

7 Revision C2
=============

Revision C2 adds ``SAT_MASK`` (CTRL bit 2), which stops a saturated beat
from setting ``SATURATED``, and ``REVISION`` (ID bits 15 to 8, 0xC2). Its
RTL, model and testbench are C1's patched copies with C2's patches applied
on top, in copies that ``make c2-src`` writes under C2's build folder.

7.1 Model and cases
-------------------

The model computes each row's result and saturation flag and holds no
register, and the mask changes neither. C2 therefore has no model patch,
and its cases are byte-identical with C1's.

7.2 Testbench
-------------

The testbench keeps its own value of ``SAT_MASK`` after each core_clk
edge, by the rules below, and the record of ``SATURATED`` of 6.2 sets the
bit for a saturated beat only where the mask after the beat's edge is 0.
Every CTRL read is compared with the record as well as with the test's
own value, and every START write restates the mask that the test wants.

==================================  ==========================================
Event                               Effect on the mask
==================================  ==========================================
write of CTRL with byte 0's strobe  bit 2 of the data from edge w on
taken at ctl edge w
ctl reset low from ctl edge Rc+1    clear at ctl edges Rc+4 to Rc+L+3, that
                                    is from core edge 2(Rc+4)-1
saturated beat taken at edge k      governed by the mask after edge k
CTRL read taken at edge r           returns the mask after edge r-1
==================================  ==========================================

Ctl edge n is core edge 2n-1 in the testbench, since ctl_clk rises on the
odd core_clk edges. C1's steps are kept with the register values of C2:
every run checks that ID reads 0x4756 in bits 31 to 16, 0xC2 in bits 15 to
8 and LANES below, and the CTRL width and strobe steps of axil expect bit
2. The table below lists the new steps by run.

==========  ==================================================================
Run         What it checks
==========  ==================================================================
axil        SAT_MASK set, cleared and read back beside KEEP_VECTOR, and kept
            by a CTRL write without byte 0's strobe, which starts no matrix.
            The saturation case started by one write of START, KEEP_VECTOR
            and SAT_MASK (the bit stays clear and the vector is kept), then
            by START alone (CTRL reads 0, the bit is set and the vector is
            used). The mask set over a set bit, which stays set, and a
            clear while the mask is 1. A saturated beat taken at edges w-1
            to w+3 of a write of 1, and of a write of 0, to SAT_MASK taken
            at edge w, where the old value governs w-1 and the new one w
            and later
reset_ctl   the mask at 1 and a ctl reset of 4 cycles while a stepped matrix
            runs, with a saturated beat taken at core edges C-2 to C+1,
            where C is ctl edge Rc+4, masked up to C-1 and setting the bit
            from C. A CTRL write of SAT_MASK and a CTRL read wait at the
            port through a ctl reset of 4 cycles and are both taken at
            Rc+L+4, where the read returns 0 and the write sets the mask.
            Then a write of 1, and one of 0, to SAT_MASK taken at ctl edge
            Rc+3 of a ctl reset of 4 cycles, with a saturated beat taken at
            core edges w-1 to w+3. The beat at w-1 follows the old mask,
            those at w and w+1 the written value and those from w+2, which
            is C, the cleared mask. No write response appears up to Rc+L+9,
            CTRL reads 0 after the reset, and a saturated beat taken after
            it sets the bit
reset_core  the bit set, then the mask, then a core reset of 4 cycles while
            beats flow. A CTRL write and read are taken at the first ctl
            edge from R+L+4, where the read returns SAT_MASK. STATUS then
            reads 0, and the saturation case started with the mask leaves
            the bit clear
reset_both  the bit set, then the mask, then both resets together at 4
            cycles each while beats flow. A CTRL write and read wait at the
            port and are taken at Rc+L+4, where the read returns 0. STATUS
            then reads 0, and the saturation case started by START alone
            sets the bit
==========  ==================================================================

A write taken at ctl edge Rc+3, the last edge at which the port is open,
acts as any other write and loses its response, because ``bvalid`` is 0
from that edge (the specification, section 7.2). The record of SAT_MASK
takes it as above, so the mask holds the written value at core edges w
and w+1 and is cleared from w+2. After the reset the mask is 0 whichever
value was written, so the write of 0 can be told from no write only by a
beat at w or w+1, and is tested as a case of its own.

The new steps work at every lane count. The watchdogs of reset_ctl,
reset_both and axil were raised to 11,000, 13,000 and 16,000 core cycles,
about four times their runs at four lanes (2,669, 3,235 and 3,855).

7.3 Results
-----------

Sign-off's function checks on C2's patched RTL and bench (``signoff run
signoff/gemv_slice_c2.toml --only design,bench,coverage,mutants -j 4``)
passed: 16 of 16 bench items with 2,048 cycles a group, lines 100% (704 of
704), branches 98.97% (287 of 290, the three that C1 misses), and 30 of 30
mutants caught over all modules and 19 of 20 in control logic. The bench
check took 34 s, of which 0.44 s is simulation. The draw is C1's, number
for number, with survivor 102 again, and it places no mutant in C2's
lines.

With the write of SAT_MASK at Rc+3 added to reset_ctl (7.2), the same
checks passed again: 16 of 16 bench items with 2,048 cycles a group,
lines 100% (704 of 704), branches 98.97% (287 of 290), and 30 of 30
mutants caught over all modules and 19 of 20 in control logic, with
survivor 102 as before. The bench check took 62 s, of which 0.42 s is
simulation, and reset_ctl ended at core edge 2,705 at eight lanes.

Sign-off draws its mutants from the text of each expression, so three
more draws of the same check (``--only mutants --seed N``) were run to
reach C2's lines. The table below gives all four.

=========  ============  ============  ===================================
Draw       All modules   Control       Mutants in C2's lines, survivors
=========  ============  ============  ===================================
default    30 of 30      19 of 20      none, and survivor 102
seed 1     24 of 30      18 of 20      two in the write enable of
                                       ``sat_mask`` (byte 0's strobe
                                       stuck at 1, caught by axil, and
                                       the case match stuck at 0, caught
                                       by reset_ctl), and six survivors in
                                       the lanes' arithmetic, the lost
                                       reset of lane 1's ``zero_pipe``
                                       and a constant of the west skid
                                       buffer
seed 2     28 of 30      17 of 20      none, and survivors in the west skid
                                       buffer, the sequencer's lane mask
                                       and the lost resets of
                                       ``zero_pipe`` (lane 7) and
                                       ``last_pipe`` (lanes 3 and 6)
seed 3     25 of 30      17 of 20      none, and survivors in the lanes'
                                       merge and alignment and in the
                                       north port's ``three_left`` and
                                       ``room`` logic
=========  ============  ============  ===================================

Seeds 1 and 3 fall short of the bar of 26 over all modules. Their
survivors lie in logic that C2 does not change and that C1's bench tests
in the same way, and the default draw, which is the one that sign-off
judges, meets both bars.

Since the draws place few mutants in C2's lines, ten faults were planted
in copies of C2's RTL, and C1's RTL was run with ``REVISION`` set
to 0xC2 alone, as a design without the mask. The table below gives the
runs of C2's bench that failed, out of twelve.

====================================================  ==========================
Fault                                                 Runs that fail
====================================================  ==========================
``sat_mask`` without its reset                        reset_ctl, reset_both
``sat_mask`` written without byte 0's strobe          axil
``sat_mask`` written from data bit 1                  shapes, reset_core,
                                                      reset_ctl, reset_both,
                                                      axil
CTRL bit 2 read as 0                                  reset_core, reset_ctl,
                                                      axil
``sat_mask`` cleared by the core reset                reset_core
mask gate left out of ``error_set``                   reset_core, reset_ctl,
                                                      axil
mask gate one core_clk cycle late                     reset_ctl, axil
mask gate one cycle late on a write of 1 alone        axil
``sat_mask`` write ignored under the ctl port reset   reset_ctl
``REVISION`` 0xC3                                     all twelve
C1's RTL with ``REVISION`` 0xC2 and no mask           reset_core, reset_ctl,
                                                      axil
====================================================  ==========================

The write ignored under the ctl port reset leaves the mask as it was
when the write is taken at Rc+3, and the other rows were run before that
step was added to reset_ctl. This fault passed all twelve runs of the
earlier bench. With the new step, reset_ctl failed at the beat taken at
w of the write of 1, as below.

::

   BENCH FAIL reset_ctl: beat taken at edge w+0 of a write of 1 to SAT_MASK at ctl edge Rc+3: STATUS reads 00001003 at edge 1899, SATURATED expected 0 (core edge 1901, 1348000)

A copy of the bench that runs the new step alone, once for each written
value, failed on the same fault at w for the write of 0 (``STATUS reads
00000003``, ``SATURATED expected 1``). On C1's RTL with ``REVISION`` set
to 0xC2 it failed at w for the write of 1, and at w-1 for the write of 0,
since the write of 1 made before that reset sets no mask in C1.

C2's bench on C1's RTL, through a sign-off configuration in a scratch
folder that names C1's RTL files with C2's bench (``--only design,bench``),
failed all twelve runs at the first ID read (``ID reads 47560008``). To see
the new steps themselves fail, a copy of the bench that goes on after a
failure ran axil, reset_ctl, reset_core and reset_both on C1's RTL. Every
mask step whose outcome differs without the mask failed: the register
steps and CTRL widths of axil, the START with SAT_MASK, the beats at edges
w to w+3 of a write of 1 and at w-1 of a write of 0, the beats at C-2 and
C-1 of the ctl reset, the CTRL write after the ctl reset, and the kept mask
and masked matrix after the core reset. The both-resets step passed there,
as it must, since the mask reads 0 after both resets in either design.

C1's and C2's patched benches passed in Verilator at LANES = 4, 5 and 9,
36 of 36 runs each, with 2,048 cycles a group in every workload run. The
lane-count script (``tests/lanes/run.py``) first set LANES in
``rtl/gemv_slice.sv`` alone, so those runs were made from a scratch folder
with the patched top file in its place. The script now takes the top file
that the design description names, and ``python3 tests/lanes/run.py
--design build/c1/src/design.json`` and the same for C2 passed 36 of 36
runs each, as did the frozen design; given a description without the top
file, it stops with an error. All twelve runs of C2's bench
also passed in the four-state simulator, given a file list with the
run's plusargs.

With the write at Rc+3, ``python3 tests/lanes/run.py --design
build/c2/src/design.json`` passed 36 of 36 runs again, with reset_ctl
ending at core edges 2,669, 2,691 and 2,991 at LANES = 4, 5 and 9. The
reset_ctl run also passed in the four-state simulator.

7.4 Equivalence and scan of C2's layout
---------------------------------------

The equivalence check of C2's final netlist (run r51, unused spares left
out, scan held off) proved it equal to the C2-patched RTL (``make
lec_c2`` at commit ac685b6, 35 s). The used spare flop ``c1_spare_5_5``
takes its register's name, ``u_axil_regs.sat_mask``, from the map's
report in the compared copy. Without that name the same check was
undecided: it found no partner for ``c1_spare_5_5`` and no relation
between the registers.

A copy of the netlist with inputs A1 and B of ``c1_spare_5_22`` traded,
the OAI21 that drives read bit 2's flop, failed with a counterexample
(``make lec_c2 LEC_C2_NETLIST=swapped``). From the reset the checker
ended ``Verdict: NOT-EQUIVALENT (exit 1)``, "the designs differ at
s_axil_rdata[2] in frame 17; suspect cell c1_spare_5_12", and wrote the
frames as a trace, and in the usual mode (``LEC_C2_FROM_RESET=no``) it
ended the same way at frame 11, suspect ``s_axil_rdata[2]``'s flop. The
traces have not been replayed in the simulator.

Sign-off's own equivalence of the final netlist with the synthesized one,
its RTL check and its gate-level bench passed on run r51 (the runs
record, revision C2 ECO, section 6). The scan shift through C2's chains
(``check-scan``) delivered all 16 chains. Chain 15 holds 82 flops in
true polarity, with the mask's flop after ``clear_pulse[4]``.

7.5 Open points
---------------

Sign-off's default draw places no mutant in C2's lines, and the faults of
7.3 are not planted by sign-off's faults check, so the mutant figures
alone do not show that the mask is tested.

8 Revision C3
=============

Revision C3 gives a started matrix the shape of its START and judges its
vector against that shape's ``COLS`` (the specification, sections 3.4,
4.1 and 7.2). Its RTL and testbench are C1's patched copies with C3's
patches applied on top, in copies that ``make c3-src`` writes under C3's
build folder. The model holds no register, so C3 has no model patch and
its cases are C1's.

8.1 Testbench
-------------

C3's bench patch was written from the specification by an engineer who
did not write the RTL. It adds the five cases below to the run
``reset_ctl``, whose watchdog was raised from 5,000 to 12,000 core_clk
cycles for them. With eight lanes the run grows from 1,389 to 2,757 core
edges, and it passes at four and nine lanes in 2,895 and 2,825.

====  ================================================================
Case  What it checks
====  ================================================================
A     16 rows of 128 columns started with no vector in the buffer, a ctl
      reset of 4 cycles after the vector's beat 8, the rest of the
      vector after it: the tlast beat comes after the registers clear,
      COLS reads 0, STATUS reads BUSY and VEC_READY with no error, every
      result beat is right and BUSY clears
B     the same matrix without a reset, with ROWS 8, COLS 64 and a new
      ROW_BASE written after beat 8: the same checks, then a START with
      no new writes runs the 64-column matrix
C     a START taken at ctl edge Rc+1, Rc+2 and Rc+3 of a ctl reset of 4
      cycles, the bench asserting the edge and ``ctl_rst_n`` low there,
      after an 8-row vector and its tables: the registers read 0 after
      the reset, every index beat is taken within 400 cycles with no
      error bit, the results are right and BUSY clears
D     case C at Rc+3 with CTRL = 3: the matrix keeps its vector although
      CTRL reads 0, and a second START with KEEP_VECTOR clear runs on it
      and uses it up
E     no matrix started, a vector's first four beats, a ctl reset, then
      its last four: STATUS reads ERR_VEC_LEN alone, since COLS reads 0;
      the bit clears by its W1C and a whole vector after COLS is written
      again completes and serves a matrix
====  ================================================================

8.2 Results
-----------

On C1's RTL with C3's bench patch, case A failed with "vector of a
started matrix ended after a ctl reset: STATUS reads 00000401, expected
00000003". With the earlier cases taken out of a scratch copy, B failed
the same way, C passed at Rc+1 and Rc+2 and failed at Rc+3 with "index
beats of the START taken at ctl edge Rc+3: STATUS reads 00000803", D
failed at the same step, and E passed, since the rule that it holds is
C1's too. On C3's RTL sign-off's bench check passed its 16 items. Case D
stops on C1 before its check of the kept vector, so that check was shown
to fail only on a scratch copy of C3 that takes KEEP_VECTOR from the
register when the matrix starts. Other scratch copies of C3, each with one
fault, failed B (a COLS write while BUSY dropped), C (the table base
taken from ROW_BASE when the matrix starts) and E (a vector judged
against COLS at its first beat, or COLS kept through a ctl reset).

8.3 Equivalence
---------------

``make lec_c3`` proved the netlist of C3's repaired layout, run r65, equal
to the C3-patched RTL (``Verdict: EQUIVALENT (exit 0)``), as ``make REV=c3
lec lec_final`` did for the synthesized and the routed netlist of run r64.
Sign-off's own equivalence, RTL and gate-level bench checks passed on run
r65 (24 of 24 gate-level items). No damaged copy of C3's netlist was
compared.

8.4 Open points
---------------

No case counts a ``tlast`` beat in the cycle in which a matrix starts,
a ``tlast`` beat held at the west port across BUSY, or a kept vector
against the next START's COLS. Case E reads ERR_VEC_LEN at least 12
cycles after the tlast beat, not at its first edge.
