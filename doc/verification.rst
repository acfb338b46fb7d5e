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
            edge from R+12, where the ports open, return it clear
reset_ctl   the bit set, then a ctl reset while the matrix runs; a STATUS
            read waiting behind held read data is taken in the first cycle
            after the reset and returns it set
others      the bit at the end of the run; ``random`` and ``east_ready``
            play ``specials``, so their bit ends set
==========  ==================================================================

The core reset test also reads the bit inside every core reset of its
run. The new steps work at every lane count, and the watchdogs of
reset_ctl and axil were raised for them.

6.3 Results
-----------

On the frozen RTL, whose bit 12 reads 0, sign-off's bench check passed 9
of its 16 items. Seven runs failed on bit 12 and no other way: specials,
reset_core, reset_ctl and axil at their first read of a set bit, random
(both seeds) and east_ready at the end of the run. On C1's RTL all twelve
runs passed, with 2,048 cycles a group in the workload run, in 19 s for
the whole check, of which 0.75 s is simulation. They also passed in the
four-state simulator, and in Verilator at LANES = 4, 5 and 9.

Sign-off's coverage and mutant checks on C1's patched RTL and bench
(``signoff run signoff/gemv_slice_c1.toml --only design,bench,coverage,mutants``)
passed: lines 100%, branches 98.97%, 30 of 30 mutants caught over all
modules and 19 of 20 in control logic. The survivor, number 102, holds
lane 0's reset low as the condition that clears ``last_pipe`` (in the
logic of lane 6). A stale bit then leaves the pipeline at most 5 edges
after a 4-cycle core reset, as a lone ``res_valid`` of lane 6, which
starts no beat, since a beat starts on lane 0's valid. It changes
``m_res_tdata`` for one cycle while ``m_res_tvalid`` is 0, which the
interface leaves undefined, like A0's two survivors. A trace of the
mutated netlist through all twelve runs differed from the design only in
five such cycles of the reset_core run. The run whose reset sweep places
4-cycle resets 22 to 2 cycles before a result edge already plays the case
and cannot tell it apart, so the survivor stands.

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

6.4 Open points
---------------

The edge at which a core reset clears the bit is taken from the reset
rules (the specification, section 7.2), so a read at edge R+5 must see it
clear. A saturated beat at edge R+3, the last one the east port takes,
would set the bit at the edge where the reset clears it. The testbench
expects the reset to win, but no test aims a beat at that edge. A write of
1 taken just before a ctl reset is not tested either.
