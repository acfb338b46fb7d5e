.. ======================================================================
.. interface.rst    GEMV slice ports and registers
.. ======================================================================

=========================
GEMV Slice Interface
=========================

1 Ports
=======

Every port name starts with the prefix of its interface. The streams follow
AXI4-Stream and the control port AXI4-Lite: a transfer takes place at a
rising clock edge at which valid and ready are both high, and a valid beat
is held unchanged until it is taken.

1.1 Activation stream in (west, core_clk)
-----------------------------------------

The table below lists the activation stream ports.

==================  =====  =====  ==============================================
Port                Dir    Width  Function
==================  =====  =====  ==============================================
s_act_tdata         in     128    eight FP16 vector elements, element 8j+e in
                                  bits 16e+15 to 16e of beat j
s_act_tvalid        in     1      beat valid
s_act_tlast         in     1      last beat of a vector
s_act_tready        out    1      beat accepted; registered
==================  =====  =====  ==============================================

1.2 Index and table stream in (north, core_clk)
-----------------------------------------------

The table below lists the index and table stream ports.

==================  =====  =====  ==============================================
Port                Dir    Width  Function
==================  =====  =====  ==============================================
s_idx_tdata         in     256    four index words, or one level table
s_idx_tuser         in     9      bit 8: table beat; bits 7 to 0: its address
                                  (ignored on index beats)
s_idx_tvalid        in     1      beat valid
s_idx_tlast         in     1      last index beat of a matrix; ignored on
                                  table beats
s_idx_tready        out    1      beat accepted; registered
==================  =====  =====  ==============================================

1.3 Result stream out (east, core_clk)
--------------------------------------

The table below lists the result stream ports.

==================  =====  =====  ==============================================
Port                Dir    Width  Function
==================  =====  =====  ==============================================
m_res_tdata         out    128    eight FP16 row results, lane 8q+e in bits
                                  16e+15 to 16e of beat q of a group
m_res_tvalid        out    1      beat valid; registered
m_res_tlast         out    1      last beat of a matrix; registered
m_res_tready        in     1      beat taken; not registered
==================  =====  =====  ==============================================

1.4 Control (south, ctl_clk)
----------------------------

The table below lists the AXI4-Lite ports. Protection signals are not
implemented. Responses are always OKAY.

==================  =====  =====  ==============================================
Port                Dir    Width  Function
==================  =====  =====  ==============================================
s_axil_awaddr       in     12     write address
s_axil_awvalid      in     1
s_axil_awready      out    1
s_axil_wdata        in     32
s_axil_wstrb        in     4      byte enables
s_axil_wvalid       in     1
s_axil_wready       out    1
s_axil_bresp        out    2      always 0 (OKAY)
s_axil_bvalid       out    1
s_axil_bready       in     1
s_axil_araddr       in     12     read address
s_axil_arvalid      in     1
s_axil_arready      out    1
s_axil_rdata        out    32
s_axil_rresp        out    2      always 0 (OKAY)
s_axil_rvalid       out    1
s_axil_rready       in     1
==================  =====  =====  ==============================================

1.5 Clocks, resets and scan (south)
-----------------------------------

The table below lists the remaining ports.

==================  =====  =====  ==============================================
Port                Dir    Width  Function
==================  =====  =====  ==============================================
core_clk            in     1      1.41 GHz
ctl_clk             in     1      705 MHz, divided from core_clk
core_rst_n          in     1      core domain reset, active low, asynchronous
ctl_rst_n           in     1      ctl domain reset, active low, asynchronous
scan_en             in     1      scan shift enable, 0 in functional mode
scan_in             in     16     chain inputs; chain 15 is on ctl_clk
scan_out            out    16     chain outputs; tied low until the chains are
                                  stitched in layout
==================  =====  =====  ==============================================

2 Registers
===========

2.1 Map
-------

The registers sit at the word addresses below. Address bits 1 and 0 are
ignored. Other addresses read 0 and ignore writes. Writes honour
``s_axil_wstrb`` byte by byte.

=======  ========  ======  =====================================================
Offset   Name      Access  Contents
=======  ========  ======  =====================================================
0x000    ID        RO      bits 31 to 16: 0x4756; bits 15 to 8: REVISION
                           (see 2.3); bits 7 to 0: LANES
0x004    CTRL      RW      bit 0 START (write 1; reads 0); bit 1 KEEP_VECTOR;
                           bit 2 SAT_MASK (revision C2 only)
0x008    STATUS    RO/W1C  see 2.2
0x00C    ROWS      RW      bits 15 to 0: row count, 1 to 65,535
0x010    COLS      RW      bits 13 to 0: column count, 64 to 8,192 in steps
                           of 64
0x014    ROW_BASE  RW      bits 7 to 0: table address of the matrix's row 0
=======  ========  ======  =====================================================

All RW fields reset to 0, and their other bits read 0. A write of CTRL with
START and KEEP_VECTOR both set starts a matrix that keeps its vector.

A write of CTRL with ``s_axil_wstrb[0]`` set writes START, KEEP_VECTOR and
SAT_MASK together. Software that writes START must therefore restate
KEEP_VECTOR and SAT_MASK in the same write, or it clears them.

2.2 STATUS
----------

The table below lists the STATUS bits. Bits not listed read 0.

=====  =============  ======  ==================================================
Bit    Name           Access  Meaning
=====  =============  ======  ==================================================
0      BUSY           RO      a matrix has been started and its last result
                              beat has not yet been taken
1      VEC_READY      RO      a complete vector is in the buffer
2      CORE_RESET     RO      the core domain is in reset
8      ERR_START      W1C     START while BUSY
9      ERR_SHAPE      W1C     START with a shape out of range
10     ERR_VEC_LEN    W1C     activation tlast at the wrong count
11     ERR_IDX_LAST   W1C     index tlast misplaced
12     SATURATED      W1C     a result beat holding a saturated result was
                              taken at the east port (revisions C1 to C3)
=====  =============  ======  ==================================================

The table below gives when a STATUS read sees a change of bits 0 to 11.
Events and reads are counted in core_clk edges, a read from the edge at
which its address is taken (``s_axil_arvalid`` and ``s_axil_arready``
both high). A read taken before the edge given returns the value before
the event. Reads are taken at ctl_clk edges, which fall on every second
core_clk edge, so the first read that sees a change is the first one
taken at or after that edge.

========================================  ==========================  ==========
Event, at core_clk edge                   Change                      First read
========================================  ==========================  ==========
START taken at w                          BUSY, ERR_START or          w + 4
                                          ERR_SHAPE set
Last result beat of a matrix taken at k   BUSY clear, and VEC_READY   k + 2
                                          clear if the vector was
                                          used up
Complete vector's tlast beat taken at t   VEC_READY set               t + 2
tlast beat at a wrong count taken at t    ERR_VEC_LEN set             t + 3
Misplaced index tlast taken at t          ERR_IDX_LAST set            t + 3
First edge with core_rst_n low, or high   CORE_RESET set or clear     a + 3
again, at a
Write of 1 to bits 8 to 11 taken at w     The bit clears at edge      w + 4
                                          w + 2
========================================  ==========================  ==========

Revisions A0, B0 and C0 read 0 in bit 12. From C1 on, ``SATURATED`` is set
after a beat is taken at a core_clk edge k (``m_res_tvalid`` and
``m_res_tready`` high) if any of its eight results was saturated, that is,
rounded to 0x7BFF or 0xFBFF because the exact sum of its row's two FP32
partial sums is finite and of magnitude 65,520 or more.
Results of exactly 65,504, sums that round down to 65,504, infinities and
NaN leave it clear. A STATUS read whose address is taken at core_clk edge
k + 2 or later returns it set, unless a clear has acted since, and one
taken at edge k + 1 or earlier returns its earlier value. A read taken at the second ctl_clk edge after
edge k, or later, is therefore certain to see it. Like the error bits, it
is cleared by writing 1, stays set when a set and a clear meet in one
cycle, is cleared by a core reset and kept through a ctl reset. A write of
1 to bit 12 taken at core_clk edge w clears the bit at edge w + 2, and a
beat taken at edge w + 1 then leaves it set. The specification, section
4.5, gives the rule in full.

2.3 Revisions and SAT_MASK
--------------------------

The revision is read from ID bits 15 to 8, as the table below gives.
Software reads it before it uses a field that not every revision has.

==========  ========  =========================================================
Revision    REVISION  Fields beyond A0
==========  ========  =========================================================
A0          0x00      none
B0          0x00      none
C0          0x00      none
C1          0x00      STATUS bit 12, SATURATED
C2          0xC2      STATUS bit 12, SATURATED; CTRL bit 2, SAT_MASK
C3          0x00      STATUS bit 12, SATURATED
==========  ========  =========================================================

C3 reads 0x00 as A0 to C1 do, so software cannot tell it from them by ID.
Its mended rules of section 3.2 (the rows marked from C3) change no field
and can be relied on only where the revision is known from the chip.

In C2, while CTRL bit 2 (``SAT_MASK``) is 1, a saturated beat taken at the
east port does not set ``SATURATED``. A write of 1 to STATUS bit 12 and a
core reset still clear the bit. The mask takes its new value at the
ctl_clk edge at which the write of CTRL is taken, which is also a core_clk
edge w. It governs every beat taken at core_clk edge w or later, 0 core_clk
cycles after the write's ctl_clk edge, and a beat taken at edge w - 1 or
earlier follows the old value. A ctl reset clears the mask at the fourth
ctl_clk edge with ``ctl_rst_n`` low, and a core reset leaves it as it is.
The specification, section 4.6, gives the rule in full. In the other
revisions CTRL bit 2 reads 0 and ignores writes.

3 Transaction rules
===================

3.1 AXI4-Lite
-------------

The slave takes a write when both its address and its data are valid, and
raises ``awready`` and ``wready`` together for that one cycle. The response
follows in the next cycle and is held until ``bready``. No new write is
taken while a response is waiting. Reads are taken one at a time in the
same way, with the data in the cycle after the address. Reads and writes
are independent, and a read taken in the same cycle as a write to the same
register returns the value before the write.

3.2 Requests that meet
----------------------

The table below gives the outcome wherever two requests meet on one
address or resource.

=============================================  =================================
Case                                           Outcome
=============================================  =================================
Table beat and a pending reload of its         The beat waits at the head of the
address (or of any address)                    stream until the reload has read
                                               its last table.
Table beat ahead of its group's first index    Written at once. The group's
beat                                           reload reads it.
Table beat after its group's first index       Waits for that group's reload,
beat, same address                             then is written. It takes effect
                                               from the next group that uses the
                                               address.
Index beat before START, or beyond the last    Waits at the port until the next
index beat of the running matrix               START is captured.
Index beat for a half still being read         Waits until the group that reads
                                               the half has issued its last read.
First index beat of a group while the          Waits until that reload has
previous group's reload is pending             finished.
Two index beats for the same write channel     The second waits one cycle.
in a row
Vector beat while a started matrix holds a     Waits at the port until BUSY
complete vector                                clears. The first beat of a
                                               vector that follows the matrix's
                                               vector without a gap is taken in
                                               the cycle after the tlast beat
                                               and held in the port until BUSY
                                               clears.
Vector beat while idle, with a complete        Starts a new vector and clears
vector kept                                    VEC_READY.
Vector tlast while BUSY (from C3)              Judged against the COLS of the
                                               running matrix's START.
Vector tlast while BUSY is clear               Judged against COLS as the
                                               register held it one core_clk
                                               edge before the tlast beat is
                                               counted, 0 after a ctl reset. A
                                               beat held at the port is counted
                                               after BUSY clears.
START with a kept vector                       The kept vector serves the
                                               matrix whatever its COLS, and is
                                               not judged again.
START while BUSY                               Ignored; ERR_START set.
START and the running matrix's last result     A START taken at ctl_clk edge w
beat                                           starts the next matrix if the
                                               beat is taken at core_clk edge
                                               w + 1 or earlier, without
                                               ERR_START. From edge w + 2 on it
                                               is ignored and sets ERR_START.
START while core_rst_n is low, or at the       Ignored. A START at the third
first or second core_clk edge with it high     edge or later acts, although a
again                                          STATUS read at the third edge
                                               still returns CORE_RESET = 1.
Write and read of one register in one cycle    The read returns the old value.
Error bit or SATURATED set and cleared in one  The bit stays set.
cycle
Saturated beat taken and STATUS read           The read sees the bit from two
(C1 to C3)                                     core_clk edges after the beat
                                               is taken, in C2 unless
                                               SAT_MASK governs the beat.
Saturated beat taken and write of SAT_MASK     A beat taken at the write's own
(C2)                                           edge or later follows the new
                                               value.
Writes to ROWS, COLS, ROW_BASE or              Affect the next START only.
KEEP_VECTOR while BUSY (from C3)
Write of SAT_MASK while BUSY (C2)              Acts at once, from the write's own
                                               edge, on the running matrix's
                                               beats.
Core reset during a transfer on any stream     Beats inside the slice are lost;
                                               see the specification, section
                                               7.2.
ctl reset during an AXI4-Lite transaction      The transaction is lost.
ctl reset while BUSY (from C3)                 The running matrix completes
                                               with the shape of its START. The
                                               cleared registers affect the
                                               next START only.
START taken at the third ctl_clk edge with     Starts its matrix with the shape
ctl_rst_n low (from C3)                        that the registers held.
=============================================  =================================

The rows marked from C3 hold from revision C3 on. A0 to C2 behave
otherwise, as the GEMV Slice Specification, section 4.1, gives.
