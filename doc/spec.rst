.. ======================================================================
.. spec.rst    GEMV slice specification
.. ======================================================================

=================================
GEMV Slice Specification
=================================

1 Overview
==========

The GEMV slice multiplies a matrix of 4-bit level indices by a vector of
FP16 activations. Every matrix row has its own table of 16 FP16 levels, and
each index selects one level of its row's table. The slice keeps the vector
in an activation buffer, streams index rows through ping-pong index banks,
and computes ``LANES`` rows at once. A lane owns one row at a time and takes
four columns per cycle, so eight lanes perform 32 FP16 multiply-accumulates
per cycle. A group of eight rows of an 8,192-column matrix takes 2,048
cycles. Groups of 128 columns or more follow one another without a bubble,
and at 64 columns every second group starts one cycle late (two with
``LANES`` = 9).

The slice is one hardened level, ``gemv_slice``, built flat in ASAP7 at
1.41 GHz. Its ports and registers are defined in the GEMV Slice Interface
document. This document gives the function, the numerics, the timing
budgets and the physical plan.

1.1 Parameter
-------------

The table below lists the one design parameter.

=========  =========  =======  ==============================================
Name       Range      Value    Effect
=========  =========  =======  ==============================================
LANES      4 to 9     8        rows computed at once; four index macros each
=========  =========  =======  ==============================================

The macro count is ``4 x LANES + 12``, which is 44 at eight lanes. The RTL
and the testbench work at every value of the range. The hardened slice uses
eight lanes (section 9.1 gives the cell count and the reason).

1.2 Main figures
----------------

The table below lists the main figures at eight lanes.

=======================================  ================================
Figure                                   Value
=======================================  ================================
core_clk                                 709 ps (1.41 GHz)
ctl_clk                                  1,418 ps (705 MHz)
Multiply-accumulates per cycle           4 x LANES (32)
Cycles per group, 8,192 columns          2,048
Latency, last index read to result beat  15 core_clk cycles (limit 16)
Matrix columns                           64 to 8,192, a multiple of 64
Matrix rows                              1 to 65,535
Level tables held                        256
Macros                                   44 fakeram_256x64
=======================================  ================================

2 Units
=======

The slice contains the units below, one module each.

==================  =====================================================  ======
Unit                Function                                               Macros
==================  =====================================================  ======
``act_buffer``      west port registers, vector writes, one 64-bit read    8
                    per cycle, two-stage broadcast to every lane
``idx_unpacker``    north port registers, beat routing to the even and     0
                    odd lane write channels and to the table store
``table_store``     256 level tables, one 256-bit read per reload, reload  4
                    pipeline into the lanes
``lane``            index bank, active and shadow level tables, lookup,    4 each
                    four FP16 multipliers, fused four-input sum, two FP32
                    partial sums, merge and FP16 rounding
``result_packer``   one FP16 result per lane into beats, result buffer,    0
                    east port registers
``sequencer``       group and column counters, bank and table swaps,       0
                    reload schedule, group start rule
``axil_regs``       AXI4-Lite slave and registers (ctl_clk)                0
``sram_256x64``     wrapper of the fakeram_256x64 macro                    1
``clock_gate``      wrapper of the ASAP7 integrated clock gate             0
``reset_sync``      three-stage reset synchronizer                         0
==================  =====================================================  ======

The arithmetic of the lane sits in modules of its own (``fp16_mul``,
``fp_sum4``, ``fp32_add``, ``fp_merge``), one module per file.

3 Data organization
===================

3.1 Matrix and stream order
---------------------------

A matrix has ``ROWS`` rows and ``COLS`` columns. Rows are processed in
groups of ``LANES`` rows. Group g holds rows ``g x LANES`` to
``g x LANES + R - 1``, where R is ``LANES`` except in the last group of a
matrix whose row count is not a multiple of ``LANES``. Row
``g x LANES + i`` is computed by lane i. Lanes i >= R take no part in the
group, receive no clock for it, and their result slots are zero.

3.2 Index bank
--------------

Each lane has two halves of two macros. A half holds one full row of 4-bit
indices (8,192 indices). Index word k of a row (the indices of columns
``16k`` to ``16k + 15``, k from 0 to ``COLS/16 - 1``) lies in macro
``k mod 2`` of the half at address ``k div 2``. Column ``16k + j`` is bits
``4j + 3`` to ``4j`` of word k. Three-bit layers arrive padded to four bits
and need no special treatment.

Group g uses half ``g mod 2`` of each of its lanes. The active half is read
one word every four cycles, alternating macros. The shadow half is written
from the north stream.

A north index beat carries four consecutive words of one lane's row, word
``4b + q`` in bits ``64q + 63`` to ``64q``. The index beats of group g are
interleaved over its R lanes: beat n of the group goes to lane ``n mod R``
as that lane's beat ``b = n div R``. A group has ``R x COLS/64`` index
beats. A beat is written as two word pairs on two consecutive cycles:
words ``4b`` and ``4b + 1`` to address ``2b`` of macros 0 and 1, then words
``4b + 2`` and ``4b + 3`` to address ``2b + 1``.

The unpacker has two write channels, one for even lanes and one for odd
lanes. Each channel takes a beat in two cycles. The north port takes one
index beat per cycle while consecutive beats alternate channels, with the
stalls below.

- Where two consecutive beats need the same channel (odd R), the second
  waits one cycle.
- The first index beat of a group waits at the head of the stream while
  the previous group's reload is pending (3.3), and the beats behind it
  wait at the port. A beat for a half that is still being read waits as
  4.2 gives.
- ``s_idx_tready`` is raised ahead of a beat only while at least three
  index beats of the started matrix remain. Otherwise, and while no matrix
  is started, it rises only for a beat already held in the port's input
  register, so such beats pass one every three cycles. The last one or two
  index beats of a matrix can therefore take three cycles each.
- As the last group of a matrix begins, no beat is taken at the second
  core_clk edge after the last index beat of the group before it.
- After any of these waits the port needs one or two more cycles to return
  to one beat per cycle, because its ready is registered and its buffer
  holds two beats.

The table below gives the cycles at which the index beats of a matrix's
last group are taken, counted from the first of them, with eight lanes.
The tables are written first, and the index beats are presented every
cycle from START.

=============================  ==============================================
Matrix                         Cycles of the last group's index beats
=============================  ==============================================
2 rows, 64 columns (R = 2)     0, 3
3 rows, 512 columns (R = 3)    0, 1, 2, 3, 4, 6, 7, 8, 10, ..., 26, 27, 28, 31
16 rows, 64 columns (R = 8)    0, 2, 5, 6, 7, 8, 9, 10
16 rows, 128 columns (R = 8)   0, 2, 3, 4, ..., 16
=============================  ==============================================

3.3 Level tables
----------------

A level table is 16 FP16 levels, level j in bits ``16j + 15`` to ``16j`` of
a 256-bit table word. The table store holds 256 table words in four macros,
macro m holding levels ``4m`` to ``4m + 3`` at the table's address.

A table beat (``s_idx_tuser[8]`` set) writes its 256 bits at address
``s_idx_tuser[7:0]`` in one cycle. For group g, lane i reloads its shadow
file from address ``(ROW_BASE + g x LANES + i) mod 256``, one lane per cycle.
Table beats pass the north port at the rate of index beats (3.2) while a
started matrix has index beats left to take. Otherwise they pass one every
three cycles.

The ordering rules of tables and reloads are the stream order below.

- Table beats are written in stream order, whenever they reach the head of
  the north stream, with or without a matrix running.
- The reload of group g becomes pending when the first index beat of group
  g is accepted. It starts once every table beat accepted before that index
  beat has been written to the macros, and once the lanes' shadow files are
  free (group g-1 has loaded its active files).
- A table beat that reaches the head of the stream while a reload is pending
  waits until that reload has read its last table.

A table therefore takes effect for every group whose first index beat
follows it in the stream, and for no group whose first index beat precedes
it. No reload waits for a stream beat, so the rules cannot deadlock.

In a matrix of more than 256 rows, row n and row n + 256 share a table
address. The table of a row beyond the 256th is placed just ahead of the
first index beat of the group that uses it. This keeps the group rate of
4.2 from 128 columns, and at 64 columns with up to six lanes. At 64
columns a group that carries its tables takes 17 cycles with seven lanes,
19 with eight and 21 with nine. A table placed at the earliest point that
the rules allow, just after the first index beat of the group that last
used its address, holds up the stream until that group's reload has
finished. With eight lanes the group rate is then kept only from 192
columns, and with nine from 256.

The active file of a lane is loaded from its shadow file at the edge at
which the new group's first index word enters the index word register. A
group-start flag travels with the read to mark that edge. The next reload
starts only after it.

3.4 Activation buffer
---------------------

The vector is ``COLS`` FP16 values. Vector word w (columns ``4w`` to
``4w + 3``, column ``4w + e`` in bits ``16e + 15`` to ``16e``) lies in
buffer macro ``w mod 8`` at address ``w div 8``. A 128-bit west beat j holds
columns ``8j`` to ``8j + 7`` (column ``8j + e`` in bits ``16e + 15`` to
``16e``), that is words ``2j`` and ``2j + 1``, which go to two different
macros in the same cycle. A vector of 8,192 elements loads in 1,024 beats.

The vector rules are the following.

- Beats are counted from 0. The beat that carries ``s_act_tlast`` ends a
  vector. If its count is ``COLS/8 - 1``, with ``COLS/8`` rounded down,
  the vector is complete and ``VEC_READY`` is set. At any other count the
  error bit ``ERR_VEC_LEN`` is set and ``VEC_READY`` stays clear. The count
  restarts at 0 after every ``tlast`` beat.
- A vector whose ``tlast`` beat is counted while ``BUSY`` is set is
  judged against the ``COLS`` of the running matrix's START (4.1). Any
  other vector is judged against ``COLS`` as the register held it at the
  core_clk edge before its ``tlast`` beat is counted, which in the cycle
  in which a matrix starts is its START's ``COLS``. After a ctl reset (``COLS`` = 0) such a vector therefore ends
  with ``ERR_VEC_LEN`` unless ``COLS`` is written again before its
  ``tlast`` beat.
- The first beat of a vector clears ``VEC_READY``.
- While ``BUSY`` and ``VEC_READY`` are both set, the west port takes no
  beat, with one exception. When the next vector follows a started
  matrix's vector without a gap, its first beat is taken in the cycle
  after the ``tlast`` beat and held in the port's buffer until ``BUSY``
  clears. A started matrix thus never sees its vector change, and a vector
  sent early for the next matrix waits at the port. A held beat is counted
  when it leaves the buffer after ``BUSY`` clears, so a held ``tlast``
  beat is judged against ``COLS`` as the register holds it then.
- At the end of a matrix started with ``KEEP_VECTOR`` clear, ``VEC_READY``
  is cleared: the vector was used up. A matrix started with ``KEEP_VECTOR``
  set leaves it set, so the same vector serves the next matrix (query, key
  and value projections, for example). A kept vector is not judged again,
  so it serves the next START whatever its ``COLS``.

During a matrix one macro is read each cycle and the word is broadcast to
every lane through two pipeline stages of equal depth.

4 Operation
===========

4.1 Starting a matrix
---------------------

A write of ``CTRL.START`` taken while the slice is idle starts a matrix
and sets ``BUSY``. The matrix runs with the ``ROWS``, ``COLS``,
``ROW_BASE`` and ``CTRL.KEEP_VECTOR`` that the registers hold once the
START write has been taken. The slice copies them one ctl_clk edge after
the write, when it finds the START in the core domain, and checks the
shape from the same copy. Later writes to these registers, and a ctl
reset, which clears them, affect the next START only. A START while
``BUSY`` sets ``ERR_START`` alone, whatever its shape, and is otherwise
ignored. A START with ``ROWS`` = 0, or with ``COLS`` not a multiple of 64
in the range 64 to 8,192, sets ``ERR_SHAPE`` and is ignored.

These rules, the vector length rule of 3.4 and the rule of 7.2 for a
START during a ctl reset hold from revision C3 on. In A0 to C2 a START
taken at the third ctl_clk edge with ``ctl_rst_n`` low captures a cleared
shape (``ROWS`` = 0, ``COLS`` = 0) and its matrix never completes, and a
ctl reset or a ``COLS`` write while ``BUSY`` makes a started matrix's
vector fail its length check (``ERR_VEC_LEN``), so that the matrix waits.

The north port accepts index beats only for a started matrix. After the
last index beat of a matrix, index beats wait at the port until the next
START has been captured. Index beats of a matrix are therefore never taken
with another matrix's shape or row base. Table beats are accepted at any
time, subject to section 3.3.

``BUSY`` clears when the last result beat of the matrix has been accepted
at the east port.

4.2 Group start rule
--------------------

Group g starts, with its first index read, when all of the following hold.

- ``VEC_READY`` is set.
- All index beats of group g have been written.
- The reload of group g has finished.
- The previous group, if any, has issued its last index read.
- Fewer than two groups that have started have results still waiting to
  leave the east port. A group stops counting at the core_clk edge after
  the one at which its last result beat is taken.

The lanes never stall inside a group, so every stall falls on a group
boundary. With tables and indices arriving ahead of need (the tables of
rows beyond the 256th placed as 3.3 gives) and the east port ready,
groups of 128 columns or more follow one another without a bubble. Group
g+1 then issues its first index read four cycles after group g's last
one, and an 8-row group of 8,192 columns repeats every 2,048 cycles. At 64
columns group g+2 waits for the last result beat of group g, so every
second group starts one cycle late, and two with ``LANES`` = 9, whose
groups give two result beats each.

Group g accepts its index beats into half ``g mod 2`` only once group g-2
has issued its last read from that half.

4.3 Results
-----------

A group gives ``ceil(LANES/8)`` result beats. Beat q holds the results of
lanes ``8q`` to ``8q + 7``, lane ``8q + e`` in bits ``16e + 15`` to
``16e``. Slots of lanes that take no part in the group, or beyond
``LANES``, are zero. ``m_res_tlast`` marks the last beat of a matrix. The
result buffer holds ``2 x ceil(LANES/8)`` beats, which the start rule never
overfills.

4.4 Errors
----------

The error bits are sticky and cleared by writing 1 to them. A set and a
clear in the same cycle leave the bit set. The table below lists them.

==============  =========================================================
Bit             Set when
==============  =========================================================
ERR_START       START is written while ``BUSY`` is set, whatever its shape
ERR_SHAPE       START is written while ``BUSY`` is clear, with a shape
                outside the ranges of 4.1
ERR_VEC_LEN     an activation ``tlast`` arrives at the wrong beat count
ERR_IDX_LAST    an index beat has ``s_idx_tlast`` set and is not the last
                index beat of the matrix, or the last one has it clear
==============  =========================================================

An error changes nothing else: the beat in question is processed as usual.

4.5 Saturation status (revision C1)
-----------------------------------

Revision C1 adds one status bit, ``SATURATED`` (STATUS bit 12). Software
reads it to find a layer whose outputs overflow FP16, since a saturated
result (0x7BFF or 0xFBFF) cannot be told from a result of exactly 65,504
by its value. Revisions A0, B0 and C0 do not have it, and their bit 12
reads 0.

The bit is set when a result beat is taken at the east port and one of its
results was saturated. A result is saturated when the table in 5.5 gives
it by its fourth row, that is, the exact sum of the row's two FP32 partial
sums is finite and its magnitude rounds above 65,504. Infinite and
NaN results, results of exactly 65,504 and sums that round down to 65,504
do not set it. At the boundary, a sum below 65,520 in magnitude rounds to
65,504 and leaves the bit clear, and a sum of 65,520 or more saturates and
sets it. The sum is that of the partial sums, which are already rounded to
FP32 (5.4), so a dot product just below 65,520 can still saturate. Slots of lanes that take no part in a
group are zero and never set it.

``SATURATED`` behaves as the error bits of 4.4. It is sticky and cleared by
writing 1 to it, and a set and a clear in the same cycle leave it set. A
core reset clears it, and a ctl reset keeps it. Setting it changes nothing
else.

The table below gives when a STATUS read sees the bit, counted in core_clk
edges from edge k, at which the beat is taken (``m_res_tvalid`` and
``m_res_tready`` both high). A read is counted from the ctl_clk edge at
which its address is taken (``s_axil_arvalid`` and ``s_axil_arready`` both
high), which is also an edge of core_clk.

==================================  ==========================================
Read address taken at core edge     Bit 12 of the read data
==================================  ==========================================
k + 1 or earlier                    the value before the beat, never the new
                                    one
k + 2 or later                      1, unless a clear has acted since
==================================  ==========================================

Since ctl_clk edges fall on every second core_clk edge, a read whose address
is taken at the second ctl_clk edge after edge k, or later, is certain to
see the bit. A read taken at the first ctl_clk edge after edge k sees it
only when that edge is k + 2.

A write of 1 to bit 12 that is taken at core_clk edge w (``s_axil_awvalid``,
``s_axil_wvalid`` and their readies high) clears the bit at edge w + 2, and
a read taken at edge w + 3 or later sees the clear. Edge w + 3 is not a
ctl_clk edge, so the first read that can see the clear is taken at w + 4,
and one taken at w + 2 still returns 1. A beat taken at edge
w + 1 sets the bit at that same edge w + 2, so the bit stays set. The write
clears a bit set by a beat taken at edge w or earlier.

4.6 Saturation mask and revision (revision C2)
----------------------------------------------

Revision C2 adds ``SAT_MASK`` (CTRL bit 2, RW) and ``REVISION`` (ID bits
15 to 8, RO). While ``SAT_MASK`` is 1, a saturated beat taken at the east
port does not set ``SATURATED``. A write of 1 to bit 12 and a core reset
still clear ``SATURATED`` as in 4.5, and the results themselves are
unchanged. Software uses the mask to run a layer whose saturation is
expected without losing the bit's record of earlier layers.

``SAT_MASK`` is a register of ctl_clk. It resets to 0 with the other RW
fields on a ctl reset and keeps its value through a core reset. A write of
CTRL with byte 0's strobe writes START, KEEP_VECTOR and ``SAT_MASK``
together, so a write that starts a matrix must restate the mask.

The core domain reads the mask as a level at every core_clk edge, unlike
KEEP_VECTOR, which it samples only when a matrix starts. The path from the
mask's register to ``errors[4]`` is therefore a single-cycle path of 709
ps between the related clocks (7.1), and the rule below holds because
that path meets timing at every corner. The mask takes its new value at the ctl_clk edge at which a
write of CTRL is taken, which is also a core_clk edge w. Counted in
core_clk edges, the new value governs every beat taken at edge w or later,
and the old value governs a beat taken at edge w - 1 or earlier. The table
below gives the effect of a saturated beat taken at edge k.

==================================  ==========================================
Beat taken at core edge             ``SATURATED`` after edge k + 1
==================================  ==========================================
k = w - 1 or earlier                set unless the old ``SAT_MASK`` was 1
k = w or later                      set unless the new ``SAT_MASK`` is 1
==================================  ==========================================

A ctl reset clears the mask at the ctl_clk edge at which it clears the
other RW fields, the fourth ctl_clk edge with ``ctl_rst_n`` low (section
7.2), and that edge takes the place of w above. The mask cannot hide a bit
that is already set, and clearing the mask does not set the bit for beats
taken while it was 1.

``REVISION`` lets software find out which fields exist. The table below
gives its value in each revision.

==========  ==========  ==============================================
Revision    REVISION    Fields added
==========  ==========  ==============================================
A0          0x00        none
B0          0x00        none
C0          0x00        none
C1          0x00        STATUS bit 12, ``SATURATED``
C2          0xC2        CTRL bit 2, ``SAT_MASK``; ID bits 15 to 8
C3          0x00        none beyond C1's
==========  ==========  ==============================================

The other revisions read 0 in ID bits 15 to 8 and in CTRL bit 2, and
ignore writes to CTRL bit 2. Software must therefore read ``REVISION``
before it relies on the mask.

5 Numerics
==========

The result of a row is defined bit for bit by the steps below. The Python
reference model follows them exactly.

5.1 FP16 operands
-----------------

An FP16 value has a sign s, a 5-bit exponent field e and a 10-bit fraction
f. NaN is e = 31 with f nonzero, infinity e = 31 with f = 0. Otherwise the
integer significand is ``1024 + f`` for e > 0 and ``f`` for e = 0
(subnormals are kept), and the exponent is ``max(e, 1) - 15``. The value is
``significand x 2^(exponent - 10)``.

5.2 Products
------------

For finite operands a and b the product is exact: sign ``sa xor sb``,
integer significand ``M = sig(a) x sig(b)`` (below ``2^22``) and exponent
``E = exp(a) + exp(b)``, with value ``M x 2^(E - 20)``. A product is NaN if
an operand is NaN or if infinity meets zero, and infinite with sign
``sa xor sb`` if an operand is infinite and the other is not zero or NaN.

5.3 Fused four-input sum
------------------------

The four products of a cycle are summed as follows.

1. If a product is NaN, or products of both infinite signs are present, the
   sum is NaN. Otherwise, if a product is infinite, the sum is that
   infinity.
2. Products with M = 0 are left out. If none is left, the sum is +0.
3. ``Emax`` is the largest E of the products left. Each is aligned to it
   with a 32-bit window: ``A = floor(M x 2^10 / 2^(Emax - E))``, which is 0
   for a shift of 32 or more. The bits shifted out are discarded.
4. ``S`` is the signed sum of the aligned magnitudes, each with its
   product's sign. If S is 0, the sum is +0.
5. The sum is ``S x 2^(Emax - 30)`` rounded once to FP32, to nearest even.

The window keeps 10 bits below the largest product's lowest bit. Under
cancellation the result can differ from a rounding of the exact sum: with
the products ``+2^30``, ``-2^30``, ``2^-10`` and 0 the third product lies
40 bits below the first and the sum is +0. The magnitude of S is below
``2^34`` and ``Emax - 30`` lies between -58 and 0, so the sum is always a
normal FP32 number or zero.

5.4 Accumulation
----------------

Each lane keeps two FP32 partial sums, both +0 at the start of a row. The
sum of column group c (columns ``4c`` to ``4c + 3``) is added to partial sum
``c mod 2``. An addition is an IEEE 754 binary32 addition rounded to nearest
even, with these rules: NaN if either input is NaN or infinities of both
signs meet, infinity if either input is infinite, and +0 for an exact zero.
Overflow and subnormal results cannot occur (the largest possible row sum is
about ``3.5 x 10^13``, and every value is a multiple of ``2^-58``),
and the hardware does not handle them.

5.5 Merge and rounding
----------------------

At the end of a row the two partial sums are added exactly and the result is
rounded once to FP16, to nearest even, with these rules.

==========================================  ==============================
Exact sum of the partial sums               FP16 result
==========================================  ==============================
NaN, or infinities of both signs            0x7E00
+infinity or -infinity                      0x7C00 or 0xFC00
exactly zero                                0x0000
finite, magnitude rounds above 65,504       0x7BFF or 0xFBFF (saturated)
finite, below the normal range              subnormal, rounded to nearest
                                            even, signed zero if it
                                            rounds to zero
otherwise                                   rounded to nearest even
==========================================  ==============================

6 Pipeline and latency
======================

6.1 Lane pipeline
-----------------

Edges are counted in core_clk cycles from the edge at which an index read
is issued to the macro (the macro samples its address). The table below
gives the budget for the last read of a group.

=============================================  ======  =======================
Step                                           Stages  Edge of the step's
                                                       register
=============================================  ======  =======================
Index read issued to the macro                         0
Macro read to index word register              1       1
Four lookups, one column group each, to the    4       2 to 5
operand registers
FP16 multiply                                  2       7
Fused four-input sum                           3       10
Accumulate into a partial sum                  2       12
Merge partial sums and round to FP16           2       14
East port register, ``m_res_tvalid`` high      1       15
=============================================  ======  =======================

The budget is 15 cycles against the limit of 16. The lookup at edge
``2 + c`` uses column group c of the word, so the four lookups of the last
word load the operand registers at edges 2 to 5 and the last product's
accumulate finishes at edge 12. The result packer loads the east port
register straight from the lanes when its buffer is empty and the port
register is free or being emptied.

The activation word of each column group reaches the lane's operand
register at the same edge as its levels. Each partial sum is updated every
second cycle by a two-stage adder, so a partial sum's new value is ready
exactly when its next column group arrives.

6.2 Active table swap
---------------------

With the last read of group g issued at edge 0, the first read of group g+1
is issued at edge 4 and its word enters the index word register at edge 5.
The active files load from the shadow files at that edge, while the last
lookup of group g, also at edge 5, still reads the old active file. The
first lookup of group g+1 at edge 6 reads the new one. The reload of group
g+2 starts after edge 5.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The table below lists the clocks.

========  ==========  ======  ================================================
Clock     Period      Source  Clocks
========  ==========  ======  ================================================
core_clk  709 ps      port    datapath, memories, sequencer, stream ports
ctl_clk   1,418 ps    port    AXI4-Lite slave and registers
========  ==========  ======  ================================================

ctl_clk is divided from core_clk outside the slice, and its rising edges
coincide with every second rising edge of core_clk at the pins. The clocks
are related. Paths between them are timed as synchronous single-cycle paths
of 709 ps, with no clock group or false path. The ctl_clk tree is balanced
to the mean insertion delay of core_clk within 20 ps.

Control crosses from ctl_clk to core_clk as pulses one ctl_clk cycle long
(START and the error clears), which core_clk sees for two of its cycles and
detects by their rising edge. Status crosses from core_clk to ctl_clk as
levels and sticky bits, which ctl_clk reads directly.

7.2 Resets
----------

Each domain has its own active-low reset input (``core_rst_n``,
``ctl_rst_n``). Each passes through a three-stage synchronizer
(``reset_sync``) on assertion and on release. The ready and valid outputs
of the domain's ports are cleared from the second stage, and every other
register of the domain is reset synchronously from the third stage, or has
no reset. The ports therefore close one cycle before the logic behind them
enters reset and open one cycle after it leaves reset, and the first stage,
which may be metastable, drives nothing but the second.

The table below gives each reset's minimum length and effect.

===========  =============  ==================================================
Reset        Minimum low    Effect
===========  =============  ==================================================
core_rst_n   4 core_clk     Clears the core domain: the matrix in progress,
             cycles         the stream port buffers, the result buffer,
                            ``BUSY``, ``VEC_READY``, the error bits and,
                            from C1 on, ``SATURATED``.
                            Beats inside the slice are lost. Macro contents
                            are undefined afterwards, so the vector and the
                            tables must be sent again. ctl_clk registers keep
                            their values, and ``STATUS.CORE_RESET`` reads 1
                            while the core domain is in reset.
ctl_rst_n    4 ctl_clk      Clears the AXI4-Lite slave and the registers of
             cycles         ctl_clk (``ROWS``, ``COLS``, ``ROW_BASE``,
                            ``KEEP_VECTOR`` and, in C2, ``SAT_MASK``). A
                            transaction in progress is lost. The core domain is unaffected: a running
                            matrix completes with its captured shape, and
                            status and error bits keep their values.
===========  =============  ==================================================

A START taken while ``core_rst_n`` is low has no effect. Counted from r,
the first core_clk edge with ``core_rst_n`` high again, a START taken at
edge r or r + 1 is also lost, and one taken at r + 2 or later acts,
although a STATUS read taken at r + 2 still returns ``CORE_RESET`` = 1. A
ctl reset cannot create a START or an error clear. The transaction that
a ctl reset loses is one whose response has not been given: a write that
the slave takes before the ctl reset clears the logic, up to the third
ctl_clk edge with ``ctl_rst_n`` low, still acts as any other write, and
only its response can be lost. A START taken at that third edge starts
its matrix with the shape that the registers held. In the first cycle
after a reset ends, its ports accept transfers as usual.

At power-on every register holds an unknown value, and so do the port
outputs, until a reset that is held low reaches them through the stages.
Counted in rising core_clk edges from the first edge at which a reset is
low, the outputs are as follows.

==========================================  ================================
Outputs                                     Value
==========================================  ================================
``s_act_tready``, ``s_idx_tready``,         unknown up to the third edge
``m_res_tvalid``                            with ``core_rst_n`` low, 0 from
                                            that edge on
AXI4-Lite ``awready``, ``wready``,          unknown up to the third ctl_clk
``bvalid``, ``arready``, ``rvalid``         edge with ``ctl_rst_n`` low,
                                            which is the fifth or sixth
                                            core_clk edge, 0 from that edge
``m_res_tdata``, ``m_res_tlast``,           defined only while their valid
``s_axil_rdata``, ``s_axil_bresp``,         is 1
``s_axil_rresp``
``scan_out``                                defined in mode ``shift`` only
==========================================  ================================

A neighbour must therefore ignore the slice's ports until those edges
have passed, which the minimum reset lengths above cover.

7.3 Modes
---------

In mode ``func`` ``scan_en`` is 0 and both clocks run at speed. In mode
``shift`` ``scan_en`` is 1 and both clock ports run at 10 ns. Every flop
except the reset synchronizers is a scan flop. There are 16 chains, 15 on
core_clk and one on ctl_clk, stitched by placement, and no chain mixes
clocks. Clock gates take ``scan_en`` on their test enable. ASAP7's scan flop
has an inverted output, so the chains invert.

8 Timing budgets
================

8.1 Ports
---------

The table below gives the port budgets, counted from the mean clock arrival
at the registers. Every input also has a minimum delay of 40 ps.

==========================  ======  ========  ==========  ===================
Interface                   Edge    Clock     In / out    Registered at the
                                              (ps)        pins
==========================  ======  ========  ==========  ===================
Activation stream           West    core_clk  460 / 460   inputs and tready
Index and table stream      North   core_clk  320 / 320   inputs and tready
Result stream               East    core_clk  285 / 285   outputs; tready is
                                                          not registered
AXI4-Lite                   South   ctl_clk   709 / 709   outputs
Scan                        South   both      shift mode
==========================  ======  ========  ==========  ===================

A west input has 249 ps of the cycle left after its 460 ps budget, less
21 ps of uncertainty, so its first register sits at the pin. A registered
``m_res_tready`` would lose or repeat a beat, so it drives the load enable
of the east port registers directly, with about 400 ps left.

8.2 Margins
-----------

Setup uncertainty is 21 ps. Hold uncertainty is 5 ps for revision A0 and
10 ps for B0. Timing uses 5% on-chip variation on cells and nets, and 10%
on the SRAMs, whose Liberty is typical only. Revision A0 is repaired to
B0's margins (90 ps data transition at the slow corner, hold with 10 ps of
uncertainty) and signed off to its own, so that the B0 ECO stays within 3%
of the instances.

9 Physical plan
===============

9.1 Size and outline
--------------------

The outline is a rectangle of width to height 3:2, north and south being
the long edges, sized so that standard cells and macros fill 63% of the
core at the floorplan. The plan's estimate, 16,000 um2 of cells and
30,900 um2 of macros (44 x 16.72 x 42.0 um), gives a core of about
334 x 223 um. The outline is recomputed from the first synthesis and frozen
with the RTL.

The first synthesis of the complete RTL at the slow corner gave 97,834
cells (97,790 standard cells and 44 macros), with 13,694 um2 of standard
cells and 30,899 um2 of macros (run r05 of the runs record). That is 19%
over the estimate of 82,000 cells, and more than one lane (about 10,800
cells) away from it. ``LANES`` nevertheless stays at 8. The chip's 128
slices must take 2.9 TB/s of 4-bit indices at 1.41 GHz, which is 128 bits
per cycle and slice, so seven lanes would cut the function. The cell count
was an estimate, and the miss is recorded here with its figure. The core
that follows from these areas at 63% is 324.0 x 218.2 um.

9.2 Floorplan
-------------

The macros stand in eleven columns of four, in orientation R0 or MY so that
their pins face a logic channel. Two macro rows lie above and two below a
horizontal spine at mid-height, which carries the broadcast, the reload
bus, the index write channels and the lane results. The regions from west
to east are listed below.

=======================  ==============================================
Region                   Contents
=======================  ==============================================
West port strip          activation port registers at the pins
Activation buffer        two macro columns facing a channel with the
                         write and read logic
Lane pairs 0-1 and 2-3   per pair, two index macro columns facing a
                         shared channel with both lanes' logic
Center column            table store column and channel, north port
                         and unpacker at the top, sequencer and
                         AXI4-Lite slave at the bottom by the south pins
Lane pairs 4-5 and 6-7   as the other pairs
East strip               result packer and port registers
=======================  ==============================================

In each lane column the top two macros form half 0 and the bottom two half
1. The north pins sit over the center column, the west and east pins near
the spine, and the south pins around the center.

Stacked macros stand 2.16 um apart. The macro's lowest pin lies 48 nm above
its edge, and the router cannot reach it past an abutting macro below. The
gap leaves a spine 45.8 um high.

9.3 Clock tree, power and threshold voltages
--------------------------------------------

The core_clk tree starts at the south center pin. Each lane, each index
half, the table store and the activation buffer have a clock gate. The SRAM
gates hang on a branch of their own from the pin, and every SRAM clock pin
has its own buffer behind its gate. A delay at the root of the register
tree makes the SRAMs lead the registers that drive their inputs by at least
40 ps at the fast corner, so that the SRAMs' 50 ps hold is met by skew, and
a trim at each gate keeps the lead within 15 ps of 50 ps. The mean
insertion delay of core_clk is therefore about 560 ps at the slow corner.
Taking the SRAM gates from upper levels of the register tree instead, so
that the two share their trunk, was tried twice and gave up to 62 ps of
SRAM lag at the fast corner (the runs record, run r12).

ctl_clk reaches core_clk's mean through a chain of LVT buffers after its
pin. The chain's delay is in cells and the register tree's partly in wire,
so the two scale apart by about 20 ps between the slow and the fast
corner, and the chain is cut where the worse corner is closest. The flow
corrects the count on extracted wires and stops when either corner is more
than 20 ps apart. A loop of wire in the chain, which would scale as the
tree does, was tried and is not used, because sign-off's timer read it
50 ps faster than the flow's (the runs record, run r14). Clock-pin slew
stays under 60 ps at every corner, the slow one included.

M1 and M2 carry the rails, M5 and M6 the straps and M7 the supply pins.
Signals route on M1 to M7. The static drop stays within 3% per rail, of
which the block keeps its own share as the integration notes derive it.

Synthesis maps to LVT and RVT. SLVT is used by repair on critical paths only
and stays at or under 28% of cells. Hold buffers stay under 7% of cell area.

9.4 Revision C0 floorplan
-------------------------

Revision C0 lays out the same RTL on a smaller outline, to B0's hold and
transition limits from its first run. Its core holds the frozen 44,593 um2
of synthesized cells and macros at 68% and 3:2 on the 2.16 um macro grid,
which gives 313.20 x 209.52 um, and with the 2.16 um margin a die of
317.52 x 213.84 um (67,898.5 um2, 7.0% under A0). North and south stay the
long edges, and every interface keeps its edge and its pin order.

The macro arrangement of section 9.2 is kept. The routed wires of run r16
use no region's tracks beyond half: the spine's M4 at 41% and M6 at 30%,
the center channel's M5 at 50%. Cells fill 74% of the spine's rows and
81% of the center channel's, but only 36% to 62% of the lane channels and
18% of the activation channel. So the plan keeps the columns and frees
rows where the layout needs them. The table below gives C0's sizes against
A0's.

==============================  ===========  ===========  =======================================
Item                            A0           C0           Reason
==============================  ===========  ===========  =======================================
Spine height                    45.8 um      37.2 um      four macro rows and two stack gaps
                                                          in 209.52 um
Halo on the pin edge            2.0 um       2.0 um       pin access
Halo on the other edges         2.0 um       0.27 um      one row and five sites, which keep
                                                          the rails clear of the macro
Back-to-back and stacked gaps   1.0, 2.16    1.0, 2.16    kept clear whole
West and east strips            6.0, 9.0     4.0, 7.0     about A0's free widths, with a
                                                          smaller halo
Activation channel              14.4 um      14.4 um      the pins of eight macros
Center channel                  14.4 um      16.5 um      the densest region
Lane channels                   22.2 um      19.6-20.4    shared by logic area
Free rows                       32,113 um2   28,742 um2   rows outside macros and keep-outs
==============================  ===========  ===========  =======================================

The macros' pins lie on one long edge, so only that edge needs the halo
for pin access. No SRAM input has a hold cell on its path, since the SRAM
clock lead meets their hold. On the other
edges, a halo of zero let the M1 and M2 rails run into the macros'
obstructions (7,488 shorts in run r17), and 0.27 um keeps them clear. The
smaller halos give back about 1,700 um2 of rows, so the free rows fall by
3,371 um2 (10%) while the core shrinks by 5,061 um2 (7%).

The channel widths follow the logic area of each region, as in A0, with
14.4 um at least. The center channel holds the north port, the index
unpacker, the table store's logic and the sequencer, and had cells on 89%
of its rows in run r18, so it takes 16.4 um at least, from the lane
channels, which keep 19.6 to 20.4 um. The activation channel keeps its
14.4 um for the pins of its eight macros. Run r19 took the center's width
from it instead and closed too. Its SRAM address paths missed by 155 ps
before repair, and by 120 ps in run r20, which keeps the channel's width,
because their registers stand 50 to 90 um east of the macros, drawn
toward the sequencer.

The buses run as in A0. The activation broadcast (64 bits), the reload bus
(256 bits) and the two index write channels (128 bits each) leave their
channels into the spine and run east and west on M4 and M6, and the lane
results run east through it to the packer. The spine's 37.2 um give 775 M4
and 581 M6 tracks. In run r18 the routed wires took 44% of its M4 and 36%
of its M6 tracks. The index beats come down the center channel from the
north pins on M5 and M7.

Two steps of C0's flow recover area that A0's layout spent on hold. Its
hold repair may take the delay cells HB1xp67 to HB4xp67, which give more
delay per area than the buffers of A0's repair. Its scan chains, stitched
by location at placement, are stitched again once the clock tree is built,
so that the flops of each leaf of the tree follow each other in a chain.
Each chain keeps its flops and its ends. A scan link within one leaf needs
no hold cell, and in run r20 every link that had one joined two leaves.

The grid keeps A0's straps and pitches. The power density is about 8%
above A0's, and an estimate that scales the drop with it gave 1.49%
against the block's 1.5% share of the integration notes. The sign-off of
C0 measured 1.26% (run r22).

9.5 Revision C1 ECO
-------------------

Revision C1 is C0's routed database after a functional ECO that adds the
``SATURATED`` bit of 4.5 and a set of spare cells. C0's RTL, constraints
and scripts stay as they are. The RTL change is a patch applied to a copy,
and the ECO script takes its new logic from a synthesis of the patched RTL
with C0's settings.

The bit adds 16 flops. The table below lists them along the path from the
lanes to the status register.

===============================  =====  ======  =========================================
Register                         Count  Clock   Loaded from
===============================  =====  ======  =========================================
``u_merge.saturated``, a lane    8      core    the merge stage's saturation select, at
                                                edge 14 with the result
``entry_sat``, packer            2      core    OR of the beat's valid lanes' flags, with
                                                the buffer entry
``port_sat``, packer             1      core    the entry or bypass flag, with
                                                ``m_res_tdata``
``sat_taken``, packer            1      core    ``m_res_tvalid``, ``m_res_tready`` and
                                                ``port_sat``
``errors[4]``, sequencer         1      core    ``sat_taken``, the clear and core reset
``pulse_sync[5]``,               2      core    ``clear_pulse[4]``, as for the error bits
``pulse_prev[5]``, sequencer
``clear_pulse[4]``, registers    1      ctl     a write of 1 to STATUS bit 12
===============================  =====  ======  =========================================

A lane's flag is computed from nets of C0's merge stage that already
carry the saturation test, and the gates that combine them follow the
stage's deepest logic, the far-path adder, on a path that had 11 ps of
slack in C0. The ECO therefore takes the shallowest proved form of each
flag, gives the copied gates on a short path SLVT cells, and places each
lane's flag register at its D driver, where its output has a whole cycle
to reach the packer. The packer's flag paths run beside
``m_res_tdata``'s, from the lanes' flag registers through an OR of eight.
``sat_taken`` registers the handshake at the east strip, so that
``m_res_tready`` (285 ps of input delay) reaches only a few gates and a
flop there, and the sequencer takes the bit a cycle later, a full core_clk
cycle across the die. STATUS bit 12 is read by ctl_clk as the error bits
are, as a single-cycle path of 709 ps between the related clocks.

The ECO copies into C0's database the gates that the new synthesis has in
front of the new flops and of the one changed register
(``s_axil_rdata[12]``), and cuts each cone where one of C0's nets already
computes the same function. Candidates are found by simulating both
netlists on the same 3,072 random values of every register, macro output
and port, drawn at densities from 10% to 90%. A net that is 0 or 1 in
fewer than 32 of them, such as a register address decode, is never taken,
since it cannot be told from a constant, and a port is taken through its
input buffer. Every candidate that the patch uses is then proved equal
over the registers and ports that both netlists share. One that fails is
barred and the patch made again, until all that it uses are proved. A
register whose D input no single net of C0 computes may take one gate on
two of C0's nets, found and proved the same way, which keeps a lane's flag
one gate behind the merge stage's saturation test.

Each new gate starts at the mean of the pins that it connects to, each new
flop at its D driver, and only new cells are legalized, around the locked
cells of C0. A new flop is a scan flop, clocked from the nearest leaf of
the tree that clocks the registers that share its clock, and is stitched
into its chain after the nearest flop on that leaf, so that the 16 chains
keep their ends. The spare groups' scan flops stay out of the chains. The ECO's repair may add or resize 0.5% of
C0's instances, counted from its 137,395 logic cells (687), spares apart.

Spare cells let a later fix be made in the metal layers alone. The fix to
plan for has the size of this one in one place: a few flops and some tens
of gates in one lane, at the packer or at the registers. This change took
14 gates and 8 inverters with one flop in a lane, four flops and about 15
gates at the packer, and four flops and about 15 gates at the sequencer and
registers. A group therefore holds two flops and 19 gates: four inverters,
three NAND2, three NOR2, two AOI22, two OAI22, an AOI21, an OAI21, two
buffers and a TIEHI, with four TIELO cells that hold the group's 48 inputs
low, twelve to a cell. Two groups give four flops and 38 gates, which
covers the lane's part of this change. The flops are scan flops, so that a fix
keeps every functional flop on scan, with SE and SI tied low until a fix
stitches them. A fix of a lane's size, or of four flops, draws on the two
nearest groups. The cells are RVT of the x1 and x2 sizes.

The groups stand on a square grid of 36 um, each at the free sites nearest
its point within 12 um. A grid point whose rows have no room for a whole
group tries points a quarter and a half of the pitch away, nearest first,
and gets none if all fail. A point of the rows is at most 25.5 um from a
grid point. The committed table of the groups, generated from C1's DEF,
gives the farthest row point from its nearest group, which must stay
within 40 um (section 7 of the integration notes).

9.6 Revision C2 metal-only ECO
------------------------------

Revision C2 is C1's routed database after an ECO that changes metal
alone. It adds the fields of 4.6 with C1's spare cells, and no cell is
added, removed, moved or resized. C1's RTL, constraints and scripts stay
as they are. The RTL change is a patch applied after C1's patch, to C1's
patched copy, and the ECO takes its logic from a synthesis of that RTL
with C1's settings.

The change adds one register, ``u_axil_regs.sat_mask``, and changes the
next state of five: ``errors[4]`` of the sequencer, by the mask, and bits
2, 9, 14 and 15 of the read data, by CTRL bit 2 and the value 0xC2 of
ID. The patch is found as for C1 (9.5), by comparing the synthesis with
C1's netlist less its spares, with one difference. A net must be 0 and 1
in at least 8 of the random values to be matched, against 32 for C1,
because the read data bits lie behind register address decodes that are 1
in few values. Every match that the patch uses is proved as before. With
C1's bar the patch copied the whole read-data cones, 53 gates after
mapping, and with this one it keeps C1's decodes and old next-state nets.

The patch then takes three forms that keep C1's own logic on the late
paths, each kept only once proved equal to the new netlist's next state
over the registers and ports that both netlists share:

- A changed register that reads the new register through AND-OR gates
  takes the form *old next state* OR (*new register* AND *terms*), the
  terms being the other inputs of the products that the new register's
  path enters. Read data bit 2 so becomes C1's next state OR (SAT_MASK
  AND the read handshake AND the CTRL decode). C1's next state reaches
  the flop through two spares and the new term through four.
- A changed register that reads it otherwise keeps its next-state logic
  and has one pin within three gate levels of it read a new net, the old
  net OR the new register or the old net AND its complement, found by
  simulation. Pins of the gate that drives the flop are tried last, so
  that the flop's own input path stays as it is. ``errors[4]`` so keeps
  C1's gates, and the saturated-beat input of the gate two levels from
  the flop (pin A1 of ``c1_eco_g53``, which reads ``sat_taken`` inverted)
  reads that net OR SAT_MASK. Where no pin serves, the form *old next
  state* OR, or AND NOT, (*new register* AND up to three nets of C1's
  logic) is searched for in the same way.
- The new register takes a copy of the next-state logic of the old
  register whose logic it shares most in the new netlist, with that
  register's output and data bit exchanged for its own: ``sat_mask``
  copies ``keep_vector``'s, with write data bit 2 for bit 1.

Bits 9, 14 and 15 are C1's next state OR the ID read, one gate on two of
C1's nets as 9.5 allows.

The patch's logic is mapped again onto the gate types of the spare groups
(INV, NAND2, NOR2, AOI21, OAI21, AOI22 and OAI22), and each gate is given
a spare. A spare may also take a simpler function with inputs tied low,
which keep their tie, or with one input of the function driving two of
its pins. No input is tied high: a TIEHI spare has no net in C1, and
sign-off's frozen check counts one that gains an output net as an added
cell. The table below lists the forms.

=========  ==================================================================
Function   Spares that can take it
=========  ==================================================================
INV        INVx1; NAND2x1 with A and B joined; NOR2x1 with B low; AOI21x1
           with A1 and A2 joined and B low; OAI21x1 with A1 and B joined
           and A2 low; AOI22x1 with A1 and A2 joined and B1 and B2 low;
           OAI22x1 with A1 and B1 joined and A2 and B2 low
NAND2      NAND2x1; AOI21x1 with B low; AOI22x1 with B1 and B2 low
NOR2       NOR2x1; OAI22x1 with A1 and B1 joined and A2 and B2 joined
AOI21      AOI21x1; AOI22x1 with B1 and B2 joined
OAI21      OAI21x1; OAI22x1 with B2 low
AOI22      AOI22x1
OAI22      OAI22x1
=========  ==================================================================

Each gate is aimed at a point near the registers that it feeds and the
nets that it reads. The gates that the fewest spare masters can take are
placed first, each on the nearest spare to its aim that can serve it, a
spare in crowded wiring counting as further off. Gates are then moved and
swapped among the spares within 60 um while that shortens the estimated
wiring: each new net's half perimeter, and for a net of C1 the stub from
its nearest pin. A net of C1 is read from the copy of it, behind C1's own
buffers, that passes nearest the spare. A net whose loads lie more than
20 um from its driver, or from the nearest pin of a net of C1, gets spare
buffers along its way, the first at the driver, where a free buffer
stands within 10 um, and the next wherever more than 40 um is left. Group
24 is left out, since the router found no legal way to its pins beside
the sequencer's error register.

The new register takes the spare scan flop nearest the registers' flops.
It is clocked from the nearest ctl_clk leaf that clocks those flops and
is stitched into the chain after the nearest flop on that leaf, so that
the 16 chains keep their ends. The scan flop has only an inverted output
and no reset. The synthesis holds the register's value in the polarity of
its QN output, and its synchronous reset is a gate in front of D, so the
mapped logic carries both.

The ECO changes wiring on M2 to M4 and vias V1 to V3, with pins reached
from M1 through V1 as the cells' pins are. V4 and everything above it,
with M5 to M7 and their supply straps, are held. A net that gains a pin
keeps all its wiring and gets a stub to the new pin. A net that loses a
pin, such as a tie net of a used spare, the old next-state net of a
changed register or the scan link that the new flop splits, is routed
again on M2 to M4, and its wiring from V4 up is kept and joined at every
V4 via. Every other net keeps its wiring as it is. The router's session
holds those nets as fixed wiring, and since it does not judge corner
spacing against such wiring, the spliced layout is checked and routed
again with keep-outs at any rule marker, up to six rounds. A keep-out
stands 0.05 um round its marker. A marker at a cell whose pins the ECO
changes, or that stands on a net routed again, and a marker of minimum
area instead have the held nets that they name routed again, since a
keep-out there can close the only way into a pin. A net routed again
keeps the M4 wires on which its kept V4 vias land.

The patch's paths are timed at SS for setup and at FF for hold with the
10 ps of uncertainty. The stage aims at 5 ps of setup and 3 ps of hold on
them, since sign-off read C1's hold about 3 ps worse than the flow did.

9.7 Revision C3 layout
----------------------

Revision C3 gives a started matrix the shape of its START (4.1) and judges
its vector against that shape's ``COLS`` (3.4), on top of C1's function.
Its RTL is C1's patched RTL with a second patch applied to the copy, and
it is laid out anew with C0's floorplan, settings, scripts and
constraints, so its outline, macros, pins and M7 supply feed points are
C0's. Its supply grid is drawn by C0's script on its own placement, so
its segments are not C0's. It holds none of C1's spare cells, which
C1's ECO added. C2's mask and revision field are not part of C3.

The change adds 48 flops on core_clk, 37 in the sequencer and 11 in the
activation buffer. The table below lists them.

========================  =====  ===================================================
Register                  Count  Loaded from
========================  =====  ===================================================
``start_rows``            16     ``ROWS``, at the edge at which a START is found
``start_cols``            12     ``COLS`` bits 13 to 2, at the same edge
``start_row_base``        8      ``ROW_BASE``, at the same edge
``start_keep``            1      ``KEEP_VECTOR``, at the same edge
``vector_length``,        11     ``COLS`` bits 13 to 3 while ``BUSY`` stays clear,
buffer                           ``start_cols`` bits 13 to 3 as a matrix starts,
                                 held while ``BUSY`` stays set
========================  =====  ===================================================

The shape check register ``shape_ok`` loads at the same edge as the copy,
and the matrix's captured ``rows``, ``last_beat``, ``word_before_last``,
``keep``, the row count and the table base load from the copy when the
matrix starts, one core_clk cycle later, as in C1. The copy is renewed by
every START that the core domain finds, also one that finds the slice
busy, so the running matrix keeps its vector length in the activation
buffer's ``vector_length``. The buffer compares its beat count with that
register alone, as C1 compared it with the ``COLS`` register, in front of
the west port's ready and status registers. The ctl_clk registers reach
the copy on the paths between the two clocks that reached the captured
registers in C1, so the crossings of section 7.1 keep their form.
