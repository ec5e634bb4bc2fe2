..
   ===========================================================================
   plan.rst
   ofdm_evm specification, floorplan and clocking
   ===========================================================================

==============================
ofdm_evm design specification
==============================

1 Design
========

ofdm_evm is the frequency-domain back end of a handheld vector signal
analyzer. It takes FFT bins from the adjacent FFT block, estimates the
channel from reference symbols, tracks the common phase from pilots, and
equalizes and slices data bins. It accumulates error power per subcarrier
and per symbol, and rasterizes equalized points into constellation
histograms. One record per data symbol leaves on the result stream. The
host programs the block and reads its memories over AXI4-Lite.

The block is one flat macro in IHP SG13G2 with eight SRAM macros. It runs
at 120 MHz and processes two bins per cycle in two lanes. Lane 0 takes the
even subcarrier (2k) of each input beat and lane 1 the odd one (2k+1).

The ports, registers and the outcome of every conflict seen from outside
are given in the interface datasheet.

1.1 Terms
---------

The following terms are used throughout.

=================  ========================================================
Term               Meaning
=================  ========================================================
pair k             Subcarriers 2k and 2k+1, carried by one input beat
slot               0 for subcarrier 2k, 1 for 2k+1
reference symbol   Symbol whose bins all carry a known value (±1, ±j)
data symbol        Pilot beats, a gap, then data beats
burst              Reference symbols, then data symbols, measured together
N                  Reference symbols averaged in a burst (1, 2 or 4)
turn               Phase unit: 65,536 counts make one full turn
=================  ========================================================

2 Function
==========

2.1 Input stream
----------------

One beat carries one pair. s_axis_tdata holds {Q odd, I odd, Q even,
I even}, each a signed 12-bit integer. s_axis_tuser holds the fields
below.

========  ==========================================================
Bits      Field
========  ==========================================================
[8:0]     pair index k
[9]       symbol type, 1 for a reference symbol
[10]      pilot flag
[11]      pilot slot, 1 for subcarrier 2k+1
[13:12]   value of 2k in a reference beat, [12] slot 0 used in a data beat
[15:14]   value of 2k+1 in a reference beat, [14] slot 1 used in a data beat
========  ==========================================================

A reference value is coded 00 for +1, 01 for +j, 10 for -1 and 11 for -j.
A pilot beat carries one pilot, in the slot that bit 11 gives, with its
reference value in that slot's field. In a data beat, bits 12 and 14 mark
the slot as used. An unused slot is equalized but adds nothing to error
sums, records or histograms, so null subcarriers can share a pair with
used ones.

A data symbol sends its pilots first, one per beat, then a gap of 40 idle
cycles, then its data beats. The gap is there also when P = 0.
s_axis_tlast marks the last beat of every symbol. The source keeps
s_axis_tvalid high within a symbol except in the pilot-to-data gap.

2.2 Bursts
----------

The host arms the block. Armed, the block starts a burst on a reference
symbol whose first beat follows a TLAST. The first N reference symbols of
the burst form the estimate. Reference symbols that follow the Nth and
come before the first data symbol are accepted and dropped, with no
memory write. A burst ends at the first reference symbol that follows a
data symbol, which then starts the next burst if the block is still
armed, or at the first symbol start after the host disarms the block.

A data symbol that arrives before N reference symbols are complete is
dropped without a record and sets REFS_SHORT in STATUS. The estimate
restarts at the next reference symbol. Disarmed, and outside a burst, the
block accepts and drops every beat, so the FFT is never stalled.

Ingress follows TLAST at all times. After a core reset it drops beats up
to and including the first TLAST, because the source may be in mid-symbol.
If s_axis_tvalid is low when the post-reset histogram clear ends, the
next beat is taken as a symbol start instead, because the source holds
TVALID high inside a symbol except in the pilot gap, and a data beat is
never the first beat of a burst.

The type of a symbol is that of its first beat (TUSER[9]). A data
symbol outside a burst is dropped without a status bit. A data symbol
dropped for REFS_SHORT still counts as a data symbol, so the next
reference symbol ends the burst and opens a new one.

At burst start the core latches N, the pilot count, both modulations,
the class 1 range and the raster window. A change of these registers
takes effect at the next burst. The modulations, the class 1 range, the
window and STEP are taken one clk cycle after the burst's first beat is
accepted.

2.3 Channel estimate
--------------------

For each bin of a reference symbol the estimator forms the least-squares
term Y conj(X). Because X is ±1 or ±j this is a swap and negation, and it
is exact in 13 bits. The first reference symbol of a burst writes the
term, sign-extended to 16 bits a component, into the estimate SRAM of its
slot, word k. Each later reference symbol of the estimate adds its term
to the word, component by component. The sum S of N terms needs at most
15 bits, so no component overflows. The estimate word holds the two
components of S as below.

=========  ============================================
Word bits  Estimate SRAM contents during an estimate
=========  ============================================
[15:0]     S_I, signed
[31:16]    S_Q, signed
=========  ============================================

A subcarrier that is not carried by every reference symbol of the
estimate has an undefined coefficient.

2.4 Coefficient pass
--------------------

After the last beat of the Nth reference symbol, ingress holds TREADY
low, the pipeline drains, and the coefficient pass visits all 1,024
subcarriers in order, one a cycle, even and odd alternately. For each it
reads S, computes the coefficient W = N conj(S) / \|S\|^2, writes it with
the subcarrier's class bit into the coefficient SRAM of its slot, and
clears the estimate word to zero for error sums. TREADY rises when the
last coefficient has been written, or when a histogram clear running
alongside the pass ends, if that is later. The pass holds TREADY low for
at most 1,100 cycles (section 4.4).

The coefficient is a 12-bit complex mantissa with a shift, and the class
bit is 1 for subcarriers in the class 1 range. The coefficient SRAM word
is laid out below.

=========  ==================================================
Word bits  Coefficient SRAM word
=========  ==================================================
[11:0]     W_I mantissa, signed
[23:12]    W_Q mantissa, signed
[24]       class
[28:25]    shift sh, 1 to 14
[31:29]    zero
=========  ==================================================

The value of the coefficient is (W_I + jW_Q) 2^-(sh+11). The equalized
point of a bin Y, in units of 2^-11, is then (Y W) >> sh, rounded.
Section 3.3 defines the computation exactly.

2.5 Pilot tracking
------------------

Each pilot is equalized and derotated by the running common phase phi in
its lane, exactly as a data bin, and multiplied by the conjugate of its
reference value. The tracker sums these terms over the symbol's pilots,
takes the angle of the sum, adds it to phi, and computes the new phasor.
Ingress holds whatever beat follows the Pth pilot (the first data beat, a
surplus pilot, or the next symbol's first beat after a symbol of pilots
only) until the phasor is updated, so a short gap costs throughput but
never changes a result. phi is 0 at the start of each burst. The pilot
count P (0 to 16) is programmed. With P = 0, phi stays 0.

A data symbol whose pilot count differs from P is dropped without a
record and sets PILOT_ERROR in STATUS. A pilot beat after the first data
beat of a symbol counts as such an error, and the bins before it have
already been counted. With too many pilots, the update made at the Pth
pilot stands. With too few, phi is not updated.

The arctangent works on the unscaled pilot sum, so its error grows as
the sum shrinks. The reference model gives at most about 20 counts
(0.1 degree) for one unit pilot and 7 counts for eight or more.

2.6 Equalizer, slicer and error power
-------------------------------------

Each lane equalizes its bin with the coefficient read for its subcarrier,
derotates it by phi and slices it for the modulation of the subcarrier's
class. The error vector is the derotated point minus the decision, and
its power is added to the subcarrier's error sum in the estimate SRAM
and to the symbol's error sum. Both sums are 32-bit and saturate. The
error sums hold until the next burst's first reference symbol.

2.7 Raster
----------

Each lane counts its derotated points into a 32 by 32 histogram of its
subcarrier's class. The window starts at (WINDOW_I, WINDOW_Q) and each
pixel is 2^STEP units of 2^-11 wide on each axis. A point outside the
window is not counted. Counts are 16-bit and saturate at 65,535. A
histogram word holds two pixels, pixel 2w in bits [15:0] and pixel 2w+1
in [31:16]. The histograms accumulate over bursts until the host clears
them. A host read of a pixel returns the sum of the two lanes' counts.

2.8 Records
-----------

Each data symbol that is not dropped produces one record, in symbol
order. m_axis_tdata holds {symbol index [63:48], phi [47:32], error sum
[31:0]}. The symbol index counts the burst's recorded data symbols from
0. The index and SYMBOLS wrap after 65,535. phi is the common phase after
the symbol's pilot update. A record FIFO holds four records. Ingress does
not accept the first beat of a symbol until the FIFO has room for one
more record, counting records still in the pipeline, so back-pressure on
m_axis stalls the input and never loses a record.

3 Number formats
================

3.1 Conventions
---------------

Every narrowing rounds half up and saturates. For a signed value v and a
shift s >= 1, round(v, s) = (v + 2^(s-1)) >> s with an arithmetic shift,
and sat(v, b) clamps v to the b-bit signed range. ">>" is always an
arithmetic (floor) shift. The reference model (model/ofdm_evm_model.py)
is the definition wherever this text is ambiguous. The datapath
quantities have the formats below (s signed, u unsigned).

=================  =======  ========================  ==================
Quantity           Bits     Unit                      Range
=================  =======  ========================  ==================
Input I, Q         12 s     1                         -2048 .. 2047
Estimate S_I, S_Q  16 s     1                         -8192 .. 8192
Coefficient W      12 s     2^-(sh+11)                -2048 .. 2047
Equalized point Z  14 s     2^-11                     -4 .. 4
Phasor c, s        14 s     2^-12                     -1 .. 1
Derotated point D  14 s     2^-11                     -4 .. 4
Error e            15 s     2^-11
Error power        29 u     2^-22
Error sums         32 u     2^-22                     saturating
Phase phi, theta   16 u     2^-16 turn                wraps
Counts             16 u     1                         saturating
=================  =======  ========================  ==================

3.2 Estimate term
-----------------

For reference code r and input (I, Q) the term Y conj(X) is (I, Q) for
r = 0, (Q, -I) for r = 1, (-I, -Q) for r = 2 and (-Q, I) for r = 3.

3.3 Coefficient
---------------

Given S = (S_I, S_Q) and a = log2 N, the coefficient pass computes:

1. If S_I = S_Q = 0, W = (0, 0) and sh = 14.
2. M = max(\|S_I\|, \|S_Q\|), and n = 10 - floor(log2 M), so that the
   leading one of M moves to bit 10.
   S' = S << n for n >= 0, and S' = round(S, -n) for n < 0, 13-bit
   signed (no saturation is needed).
3. P = S'_I^2 + S'_Q^2, unsigned. L is the position of P's leading one.
4. x = P >> (L - 15) when L >= 15, else P << (15 - L), so that 2^15 <= x <
   2^16 (truncated, as part of the reciprocal's definition).
5. r0 = SEED[x[14:9]], with SEED[i] = floor(2^24 / (2^15 + 512 i + 256)).
6. r1 = (r0 (2^25 - x r0)) >> 16, an approximation of 2^32 / x.
7. t = 6 + ceil(L / 2). W_I = sat(round(S'_I r1, t), 12) and W_Q =
   sat(round(-S'_Q r1, t), 12).
8. e = 11 + floor(L / 2) - a - n, and sh = e - 11 clamped to 1 .. 14.
   The clamp acts only where M is below 8, which is a null.

3.4 Equalizer
-------------

With the input bin (I, Q) and the coefficient (W_I, W_Q, sh):

* Z_I = sat(round(I W_I - Q W_Q, sh), 14)
* Z_Q = sat(round(I W_Q + Q W_I, sh), 14)

3.5 Derotation
--------------

With the phasor (c, s) of phi:

* D_I = sat(round(Z_I c + Z_Q s, 12), 14)
* D_Q = sat(round(Z_Q c - Z_I s, 12), 14)

3.6 Tracker
-----------

For each pilot with reference code r, the term D conj(X) is formed as in
section 3.2 and added to the pilot sum A (19 bits a component, exact).
The residual angle theta = atan2(A_Q, A_I) comes from a CORDIC in
vectoring mode, and phi becomes phi + theta, modulo 2^16.

The arctangent table holds T[i] = round(65536 atan(2^-i) / (2 pi)) for
i = 0 .. 11: 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5.

Vectoring, with 22-bit signed x and y:

1. If A = (0, 0), theta = 0.
2. If A_I < 0, then x = -A_I, y = -A_Q and theta = 32768. Otherwise
   x = A_I, y = A_Q and theta = 0.
3. For i = 0 .. 11, if y >= 0, then x, y = x + (y >> i), y - (x >> i) and
   theta = theta + T[i]. Otherwise x, y = x - (y >> i), y + (x >> i) and
   theta = theta - T[i]. theta is taken modulo 2^16.

Rotation gives the phasor of phi, with 16-bit signed x, y and z:

1. z = phi as a signed 16-bit value. If z >= 16384 or z < -16384, the
   half-turn flag h is set and z = z - 32768 (wrapping in 16 bits).
2. x = 2487, y = 0. 2487 is round(4096 K) with K the gain of 12
   iterations, 0.6072529.
3. For i = 0 .. 11, if z >= 0, then x, y = x - (y >> i), y + (x >> i) and
   z = z - T[i]. Otherwise x, y = x + (y >> i), y - (x >> i) and
   z = z + T[i].
4. c = x, s = y, negated both when h is set, and saturated to 14 bits.

At burst start the tracker sets phi = 0 and computes its phasor in the
same way, during the coefficient pass.

3.7 Slicer
----------

The class modulation selects the number of levels per axis L and the
half spacing H. The ideal points on an axis are (2j + 1 - L) H for
j = 0 .. L - 1. The decision index on an axis with value v is
j = min(max((v + L H) R >> 20, 0), L - 1), where the product is taken
only for v + L H >= 0 (0 otherwise). The table gives L, H and R for
each code.

==========  ====  ====  ======  ========================================
Modulation  Code  L     H       R = round(2^20 / 2H)
==========  ====  ====  ======  ========================================
BPSK        0     2     2048    256 (I axis only, the Q decision is 0)
QPSK        1     2     1448    362
16-QAM      2     4     648     809
64-QAM      3     8     316     1659
256-QAM     4     16    157     3339
1024-QAM    5     32    78      6722
==========  ====  ====  ======  ========================================

H is round(2048 / sqrt(2 (M - 1) / 3)) for M points, so every
constellation has unit mean power. Codes 6 and 7 act as 1024-QAM. The
error is e = D - p on each axis (15 bits, exact) and its power is
e_I^2 + e_Q^2 (29 bits, exact).

3.8 Pixel
---------

x = (D_I - WINDOW_I) >> STEP and y = (D_Q - WINDOW_Q) >> STEP, with
15-bit differences. The point is counted when 0 <= x <= 31 and
0 <= y <= 31, in pixel 32 y + x, word (32 y + x) >> 1.

4 Architecture
==============

4.1 Units
---------

The RTL has one module per file. The top instantiates the units below.

=================  ====================================================
Unit               Work
=================  ====================================================
ingress            AXI4-Stream slave, TUSER decode, burst and symbol
                   sequencer, TREADY interlocks, clock enables
estimator          Y conj(X) for both slots, delayed to stage L9
estimate_rmw (2)   Read-modify-write on one estimate SRAM: LS terms and
                   error sums, with forwarding
coefficient_pass   Reciprocal pipeline, coefficient and class, clear of
                   the estimate SRAMs
tracker            Pilot sum, arctangent, phase, sine and cosine
lane (2)           Coefficient read, equalize, derotate, slice, error
                   vector and power
raster (2)         Pixel select and histogram read-modify-write with
                   forwarding, both classes of its lane
record             Symbol error sum, record FIFO, m_axis
host               AXI4-Lite slave, register file, interrupt (aclk)
host_access        Host reads on SRAM ports, lane sum of histograms,
                   histogram clear (clk)
=================  ====================================================

SRAMs (sram_2p, sram_1p), clock gates (clock_gate) and reset
synchronizers (reset_sync) sit behind wrappers.

4.2 Pipeline
------------

A beat is registered in ingress at stage L0. Every SRAM output is
registered before any logic, because a read takes about 6.6 ns of the
8.333 ns period at the slow corner. The lane stages are below.

=======  ===============================================================
Stage    Lane work
=======  ===============================================================
L0       beat registered, decoded
L1       coefficient address at the SRAM (edge L1)
L2       coefficient word registered
L3       the four products of Y and W
L4       sum, rounding shift and saturation to 14 bits (Z)
L5       the four products of Z and the phasor
L6       sum, rounding and saturation to 14 bits (D), pilot term out
L7       decision products of the slicer
L8       decision, error vector, pixel coordinates
L9       squares of the error, error power
L10      estimate and histogram reads issued (edge L10)
L11      read words registered
L12      updated words written (edge L12)
=======  ===============================================================

Each multiply stage registers its products apart and adds them in the
next stage, because a sum of two products did not fit one period at the
slow corner after placement (run record "Multiply-add stages split").

The estimator's terms enter the estimate read-modify-write at L10, the
same stage as the lanes' error powers, so the tail of one burst and the
head of the next never meet on a port.

4.3 Read-modify-write with forwarding
-------------------------------------

The raster and the estimate units issue one read a cycle on port A at
edge L10 and write the updated word on port B at edge L12. A read at edge
i can't see the writes of the two items before it, which land at edges
i and i+1. The update therefore compares the word address (and, in the
raster, the class) with those two writes and takes the newest matching
value: the write at i+1 first, then the write at i, then the SRAM word.
The macro defines no result for a read and a write of one word at one
edge, so a read that would meet the write landing at that edge is not
issued, and forwarding supplies its value.

The loop from the registered word through the forwarding select,
half-word select and saturating increment to the write data closes in
one cycle from registers only.

The two-port wrapper asserts that port A never reads the word that port
B writes at the same edge.

4.4 Cycle budgets
-----------------

The tracker must update the phasor before the first data bin reaches L5.
The last pilot's beat is at L0 in cycle 0. With a 40-cycle gap the first
data beat is at L0 in cycle 41 and at L5 in cycle 46. The tracker's steps
take the cycles below.

=============================  ======  =======
Tracker step                   Cycles  Done at
=============================  ======  =======
Last pilot to L6               6       6
Accumulate                     1       7
Arctangent (12 iterations+1)   13      20
Phase update                   1       21
Sine and cosine (12+1)         13      34
=============================  ======  =======

The phasor is ready at cycle 34, 12 cycles before it is needed. Ingress
also holds whatever beat follows the Pth pilot until the phasor is ready.

The coefficient pass holds TREADY low from the edge that accepts the
last beat of the Nth reference symbol. The last term reaches the
estimate SRAM at L12 (12 cycles), the pass issues 1,024 reads, and its
pipeline writes the last coefficient 12 cycles after the last read.
With the registered start pulse out of ingress and the registered TREADY
back in it, TREADY is low for exactly 1,050 cycles, whatever N, against
the 1,100 allowed, unless a histogram clear that started during the pass
ends later. The bench checks every pass against both figures.

4.5 Clock gating
----------------

The trunk of each tree ends in coarse clock gates, one for each unit's
register group and one for each memory, enabled only while that unit
has work. A pending host access enables the gates of host_access and of
the memory it addresses. Ingress's symbol watcher, the sequencer and the
handshake registers of both domains stay on the free-running clocks.
Every gate is an integrated gate with a test enable (sg13g2_slgcp_1),
tied to scan_en.

4.6 Size and lane count
-----------------------

The trial synthesis at the slow corner (run of commit 5e77980,
build/flow_v2) used Booth multipliers and ABC's area script. It gave the
cell counts below, with buffers left out.

========================================  ========
Part                                      Cells
========================================  ========
Whole block, two lanes                    54,865
One lane (lane 12,065, raster 1,269,
estimate read-modify-write 1,042)         14,376
Coefficient pass                          6,118
Tracker                                   1,107
========================================  ========

One lane would give about 40,500 cells, nearer the 31,000 estimate than
two lanes, but it halves the throughput to 120 Mbins/s, below the
240 Mbins/s that the requirements and the sign-off goal ask for. The
block therefore keeps two lanes. Most of a lane is its twelve
multipliers, which the number formats of section 3 fix.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The block has two clocks, related in phase. Every rising edge of aclk
coincides with a rising edge of clk at the block's pins. The clocks are
listed below.

=======  =========  ============  =============  ==========================
Clock    Port       func period   shift period   Logic
=======  =========  ============  =============  ==========================
clk      clk        8.333 ns      40 ns          all but the host interface
aclk     aclk       16.666 ns     40 ns          AXI4-Lite slave, registers
=======  =========  ============  =============  ==========================

Paths between aclk and clk are timed as synchronous, with no
synchronizer. Chip integration must deliver the two edges within 100 ps
of each other at the pins, in either direction. The constraints add
these 100 ps to the setup and hold uncertainty of every path between
the two clocks, so a skew within the limit can't break a crossing.

The clk side knows the aclk phase from a toggle register in the aclk
domain. An aclk command is a pulse of one aclk cycle, which the
clk side takes once, in the first clk cycle of that aclk cycle. A clk
event or response that the aclk side must see is held as a level until
the aclk side acknowledges it.

5.2 Resets
----------

Each domain has its own active-low reset: rst_n for clk and aresetn for
aclk. Each enters a two-register synchronizer on its own clock, so the
internal reset both asserts and releases at a clock edge of its domain.
The other domain therefore sees the change as a synchronous signal and
never inside its setup window. In test mode the synchronizers are
bypassed.

The registers that a synchronizer clears change through their clear
pins, and sign-off times those paths only up to the pins. The flow and
its flow-timing check time them onward, with the preset and clear arcs
on, to the registers of the other domain and to the ports, in both
modes. Paths into the synchronizer's own domain are not judged, because
their registers are cleared by the same edge and the memories hold no
defined contents across a reset. m_axis_tvalid is driven from a
register. m_axis_tdata is decoded from the record FIFO, whose entries
have no reset and whose read pointer is cleared synchronously, so the
core reset reaches that port only at a clock edge.

Every register of the handshakes between the domains is also cleared
while the other domain is in reset, so a reset of one domain never
creates or replays a command. An access in flight at either reset ends
with SLVERR.

5.3 Modes
---------

There are two timing modes. In func, scan_en and test_mode are 0. In
shift, both are 1 and both clocks run at 25 MHz. Scan is full, in eight
chains. Every SRAM's enables are held low while scan_en is high, so
shifting never reads or writes a memory, and every clock gate is open.
test_mode alone bypasses the reset synchronizers, so a tester controls
both resets directly. The tester holds both resets inactive while the
chains shift.

6 Floorplan
===========

6.1 Outline
-----------

The outline is a rectangle of width to height 1.5 to 1, sized so that
the macros and the standard cells, counted at the area of their scan
flops, fill 54% of the core. The flow derives it from the synthesized
netlist (flow/floorplan.tcl). The die adds a margin of 10.08 um on the
sides and 11.34 um at the top and bottom, a whole number of sites and
rows. The trial netlist gave the outline below.

=====================================  ==================
Quantity                               Value
=====================================  ==================
Macro area (six 685.49 x 219.77 um,    1,063,341 um2
two 416.64 x 191.34 um)
Standard cells with scan flops         732,747 um2
Core at 54%                            3,326,000 um2
Core, width x height                   2,233.92 x 1,489.32 um
Die, width x height                    2,254.08 x 1,512.00 um
=====================================  ==================

The trial netlist is that of commit 5e77980. Section 6.4 gives the
outline fixed at RTL freeze.

6.2 Macros
----------

The SRAM pins all lie on one long edge of each macro, so a macro is
turned to face its pins to the logic that uses it. Macros on the core
edge are placed flush with it, and the inner macros keep a 40 um halo
against standard cells. The macros are placed as below.

============  ======  ================================================  ===========
Macro         Orient  Place                                             Pins face
============  ======  ================================================  ===========
est_even      MX      south edge, west end                              north
est_odd       R0      north edge, west end                              south
coef_even     R0      centre, lower of a back-to-back pair              south
coef_odd      MX      centre, upper of the pair                         north
hist_l0_c0    MX      south edge, east end                              north
hist_l0_c1    R0      above hist_l0_c0, 100 um raster channel between   south
hist_l1_c0    MX      below hist_l1_c1, 100 um raster channel between   north
hist_l1_c1    R0      north edge, east end                              south
============  ======  ================================================  ===========

The coefficient pair sits one third of the way across the space between
the estimate and histogram columns, so the lanes' equalizers lie between
it and their estimate SRAMs. Each histogram pair leaves a 100 um channel
for its lane's raster between the two macros' pin edges. With the core
1,489 um high, the two histogram pairs take 2 x 539.5 um and leave a band
of 410 um at mid height on the east edge for the record logic and the
result pins.

6.3 Pins
--------

The bin stream pins lie on the west edge within 120 um of mid height,
between est_even and est_odd, which are 1,050 um apart. The record pins
lie on the east edge in the band between the histogram pairs. The host,
clock, reset, scan and interrupt pins lie on the north edge between the
east end of est_odd and the west end of hist_l1_c1, a span of about
860 um for 137 pins, with the two clocks at its middle.

6.4 Outline at RTL freeze
-------------------------

The RTL was frozen at commit f48caf3, and with it the outline below,
which the flow now takes as fixed (CORE_WIDTH and CORE_HEIGHT in the
flow settings). The frozen netlist has 54,701 cells, and its standard
cells with scan flops take 737,672 um2, which gives the same outline as
the trial netlist at 54%. The frozen outline is below.

=====================  ===========================================
Quantity               Value
=====================  ===========================================
Die                    2,254.08 x 1,512.00 um
Core                   2,233.92 x 1,489.32 um, from (10.08, 11.34)
Aspect ratio           1.500
Utilization            54.1% at floorplan, with scan flops
=====================  ===========================================

A later RTL change needs a reason from a report, a review or a failing
test, and is recorded with it. Two changes followed the freeze. The
ingress beat fields load on every accepted beat because of a
global-route timing report in the run record "Frozen RTL through global
routing". The state registers keep their encoding in synthesis because
of sign-off's rtl check in the same record.

6.5 SRAM budgets
----------------

A read takes about 6.6 ns from the clock at the slow corner. With the 5%
late derate, 250 ps of uncertainty and the capture register's setup of
about 0.2 ns, about 0.9 ns remain for the wire from the macro pins to the
register, so every SRAM output is registered next to its macro. The
macro inputs need 0.85 to 1.07 ns of hold at the slow corner and 0.34 to
0.42 ns at the fast one, far more than a register's clock-to-output
delay. The clock tree therefore delivers the macro clocks ahead of the
registers that drive them, or the flow adds delay on the inputs, and the
routed run records which and how many delay cells (finding DR-8).

7 References
============

The estimate and its averaging follow the least-squares estimator and
its averaging block of "OFDM Channel Estimator", section Algorithms.
Common phase tracking from pilots after the FFT follows the paper
"Pilot-based OFDM symbol synchronization", section IV (compensation of
residual timing error).
