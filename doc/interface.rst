..
   ===========================================================================
   interface.rst
   ofdm_evm ports, registers and conflict outcomes
   ===========================================================================

============================
ofdm_evm interface datasheet
============================

1 Ports
=======

ofdm_evm takes FFT bins on an AXI4-Stream slave and sends one record per
data symbol on an AXI4-Stream master, both on clk. The host controls it
over an AXI4-Lite slave on aclk. The ports are listed below by
interface, with the edge of the macro on which each pin is placed.

==============  ===  ====  =====  =====  ===============================
Port            Dir  Bits  Clock  Edge   Use
==============  ===  ====  =====  =====  ===============================
clk             in   1            north  core clock, 120 MHz
rst_n           in   1            north  core reset, active low
aclk            in   1            north  host clock, 60 MHz, in phase
aresetn         in   1            north  host reset, active low
s_axis_tdata    in   48    clk    west   {Q odd, I odd, Q even, I even}
s_axis_tuser    in   16    clk    west   pair, type, pilot, slot, values
s_axis_tvalid   in   1     clk    west
s_axis_tlast    in   1     clk    west   last beat of a symbol
s_axis_tready   out  1     clk    west
m_axis_tdata    out  64    clk    east   record
m_axis_tvalid   out  1     clk    east
m_axis_tready   in   1     clk    east
s_axil_awaddr   in   16    aclk   north
s_axil_awvalid  in   1     aclk   north
s_axil_awready  out  1     aclk   north
s_axil_wdata    in   32    aclk   north
s_axil_wstrb    in   4     aclk   north
s_axil_wvalid   in   1     aclk   north
s_axil_wready   out  1     aclk   north
s_axil_bresp    out  2     aclk   north
s_axil_bvalid   out  1     aclk   north
s_axil_bready   in   1     aclk   north
s_axil_araddr   in   16    aclk   north
s_axil_arvalid  in   1     aclk   north
s_axil_arready  out  1     aclk   north
s_axil_rdata    out  32    aclk   north
s_axil_rresp    out  2     aclk   north
s_axil_rvalid   out  1     aclk   north
s_axil_rready   in   1     aclk   north
irq             out  1     aclk   north  OR of enabled STATUS bits
scan_en         in   1            north  scan shift enable
test_mode       in   1            north  bypasses reset synchronizers
scan_in         in   8            north  scan chain inputs
scan_out        out  8            north  scan chain outputs
==============  ===  ====  =====  =====  ===============================

The fields of s_axis_tuser and the symbol format are given in the
specification, section 2.1.

2 Host interface
================

2.1 Transfers
-------------

The AXI4-Lite slave handles one read and one write at a time,
independently. A write is accepted when both its address and data have
arrived. WSTRB is ignored and every write is a full word. A response is
OKAY or SLVERR, never EXOKAY or DECERR.

A write takes effect at the aclk edge that raises its BVALID, and the
core uses the new value from the next clk edge. The address and data of
the next write can be taken while a response waits, and the write is
performed when that response has been taken.

2.2 Address map
---------------

Addresses are byte addresses. Bits [1:0] of an address are ignored.
The address map is below.

===============  ======  =====================================================
Address          Access  Contents
===============  ======  =====================================================
0x0000 - 0x003F  RW/RO   registers, section 2.3
0x4000 - 0x4FFF  RO      error sum of subcarrier n at 0x4000 + 4n, or the
                         estimate word S (specification, section 2.3)
                         during an estimate
0x5000 - 0x5FFF  RO      coefficient word of subcarrier n at 0x5000 + 4n
0x8000 - 0x8FFF  RO      class 0 histogram, pixel p at 0x8000 + 4p
0x9000 - 0x9FFF  RO      class 1 histogram, pixel p at 0x9000 + 4p
others                   SLVERR
===============  ======  =====================================================

A histogram read returns the sum of both lanes' counts of the pixel
(17 bits, upper bits zero). A write to a memory window, or to any
address outside the registers, completes with SLVERR and changes
nothing. A read of an unmapped address completes with SLVERR and
returns zero.

2.3 Registers
-------------

The registers are listed below with their reset values.

======  ==========  ======  ==========  =========================================================================
Offset  Name        Access  Reset       Fields
======  ==========  ======  ==========  =========================================================================
0x00    ID          RO      0x0E5A0001  block identifier
0x04    CONTROL     RW      0           [0] ARM, [2:1] REF_LOG2 (N = 1, 2 or 4, and 3 acts as 2)
0x08    STATUS      RO/W1C  0           section 2.4
0x0C    IRQ_ENABLE  RW      0           one enable per STATUS bit [6:0]
0x10    COMMAND     WO      0           [0] CLEAR, clears all histograms
0x14    PILOTS      RW      0           [4:0] pilot count P, 0 to 16 (values above 16 act as 16)
0x18    MODULATION  RW      0           [2:0] class 0, [6:4] class 1
0x1C    CLASS1      RW      0x3FF       [9:0] first, [25:16] last subcarrier of class 1 (empty when first > last)
0x20    WINDOW_I    RW      0x3000      [13:0] left edge, signed, 2^-11
0x24    WINDOW_Q    RW      0x3000      [13:0] bottom edge, signed, 2^-11
0x28    STEP        RW      8           [3:0] pixel width 2^STEP, 0 to 8 (values above 8 act as 8)
0x2C    SYMBOLS     RO      0           [15:0] records produced in the burst, held after
                                        the burst ends, 0 from 11 clk cycles after the
                                        next burst's first beat is accepted
======  ==========  ======  ==========  =========================================================================

Bits outside the fields read 0, and a field reads back as written. A
read of COMMAND returns zero. A write to a read-only register or bit
completes with OKAY and changes nothing. Offsets 0x30 to 0x3C read 0 and
ignore writes, with OKAY.

2.4 Status and interrupt
------------------------

STATUS bits are set by events in the core and cleared by writing 1.
A bit that is set by an event in the same cycle as the host clears it
stays set. irq is high while any STATUS bit [6:0] is set whose
IRQ_ENABLE bit is set. The STATUS bits are below.

===  ============  ===========================================================
Bit  Name          Set when
===  ============  ===========================================================
0    RECORD        a record enters the record FIFO
1    BURST_END     a burst ends
2    REFS_SHORT    a data symbol arrives before N reference symbols
3    PILOT_ERROR   a data symbol's pilot count differs from P
4    COEF_DONE     the coefficient pass of a burst has finished
5    CLEAR_DONE    a histogram clear has finished
6    READY         the post-reset histogram clear has finished
8    CORE_READY    core out of reset and clear finished (RO, not W1C)
9    BURST         a burst is open (RO, not W1C)
10   CLEARING      a host clear is pending or running (RO, not W1C)
===  ============  ===========================================================

3 Behaviour at conflicts
========================

3.1 Host memory reads against traffic
-------------------------------------

A host read of a memory window takes port A of the addressed SRAM in a
cycle that the datapath leaves free and in which no write to the same
word is in flight. During a data symbol a read waits at most until the
symbol's last bin has passed, about 520 cycles. A histogram read returns
the counts as written when each of the two lane SRAMs is read, and may
miss increments still in flight. An error-sum read returns the sum as
written when it is read. A coefficient read is served only while no
burst is writing coefficients, and during a data symbol it waits like
the others.

With P = 0, a data symbol that comes without the 40-cycle gap (a
malformed stream, section 3.5) can follow the last one at once. While a host
read of a memory window waits when a data symbol ends, TREADY stays low
after its TLAST until the read is issued, for at most 4 cycles for a
coefficient read and 13 for an error-sum or histogram read. A stream
that keeps the 40-cycle gap sees this hold only where a reference symbol
follows a data symbol at once.

3.2 Histogram clear against bursts
----------------------------------

A CLEAR command waits for the next symbol boundary (after a TLAST, or at
once when no symbol is in progress, as during a coefficient pass) and then holds TREADY low for 516
to 528 cycles (the points in flight land, then 512 cycles of zero writes
to all four histogram SRAMs). After a symbol of pilots only, the clear
starts when its phase update has ended. Points of the symbols before the boundary
are counted before the clear. A clear that starts during a coefficient pass runs
alongside it, and TREADY rises when both have ended. A second CLEAR
while one is pending or running is merged with it. A read while the CLEAR is still pending
returns the counts. A host histogram read during the clear completes
with SLVERR.

3.3 Arming and disarming
------------------------

ARM is sampled at each symbol start. Setting ARM in mid-symbol starts no
burst before the next reference symbol that starts after a TLAST.
Clearing ARM in mid-symbol lets the symbol in hand finish, with its
record, and ends the burst at the next symbol start.

3.4 Record back-pressure
------------------------

While the block is armed and the record FIFO holds four records, counting
records still in the pipeline, s_axis_tready stays low at the next symbol
start. No record is ever dropped or overwritten.

3.5 Format errors
-----------------

A malformed stream has the outcomes below.

=============================  ===============================================
Case                           Outcome
=============================  ===============================================
Gap shorter than 40 cycles     first data beat waits for the phasor, results
                               unchanged
More or fewer pilots than P    symbol dropped, no record, PILOT_ERROR
Pilot beat in the data phase   symbol dropped, no record, PILOT_ERROR
Data before N references       symbol dropped, no record, REFS_SHORT, and the
                               estimate restarts at the next reference
References after the Nth       accepted and dropped, no memory write
Repeated pair index            processed as sent, so the subcarrier's sums and
                               the histograms count the bin again. In the
                               first reference symbol of an estimate the later
                               beat replaces the term.
Pair index beyond the data     processed as sent
Symbol of pilots only          record with error sum 0 and the updated phase
=============================  ===============================================

3.6 Saturation
--------------

Error sums per subcarrier and per symbol stop at 2^32 - 1, histogram
counts at 65,535 and every number format at its limits, as the
specification's section 3 gives.

3.7 Resets
----------

A reset of one domain alone leaves the other running.

While the core (rst_n) is in reset, and until the histogram clear that
follows the reset has finished (512 cycles), s_axis_tready and
m_axis_tvalid are low and host memory reads complete at once with
SLVERR. Records in the FIFO are lost, and m_axis_tdata is not defined
until the next record. The error sums and coefficients are not defined
until a burst writes them again. A core reset ends a burst without
BURST_END. The first beat accepted after the clear is dropped up to the
first TLAST, unless s_axis_tvalid was low when the clear ended
(specification, section 2.2). Register accesses continue normally. A
CLEAR pending at a core reset, or written while CORE_READY is low, is
dropped, and READY marks the end of the clear that replaces it
(CLEAR_DONE is not set). An access in flight at the reset completes with
SLVERR.

While the host side (aresetn) is in reset, no AXI4-Lite channel is
ready, and the registers return to their reset values. The core then
sees ARM low and finishes the symbol in hand with the configuration it
latched at the burst start, and a pending CLEAR that has not started is
dropped. A clear that has started completes. A command is never created
or replayed by a reset of either domain.

The first access after either reset ends is answered normally.
