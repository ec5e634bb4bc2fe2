..
   ===========================================================================
   units.rst
   ofdm_evm unit interfaces and pipeline timing
   ===========================================================================

=========================
ofdm_evm unit interfaces
=========================

1 Conventions
=============

Every unit runs on a clock from the clk tree, behind its own clock gate
where section 5 says so, and resets asynchronously on rst_n, the core
reset that reset_sync releases and asserts at a clk edge. Only host runs
on aclk. Signal names below are the unit's port names. A stage name
(L0 .. L12) says which register drives a signal or at which edge a
memory port acts. "Pulse" means high for one clk cycle. All SRAM
wrappers are instantiated in the top with the names of the
specification, and each unit drives the port signals of the memories it
owns.

2 Pipeline beat
===============

Ingress registers an accepted beat at L0 and drives these signals from
its L0 registers. A dropped beat drives none of the valids.

===============  ====  =================================================
Signal           Bits  Meaning
===============  ====  =================================================
ref_valid        1     reference beat of the estimate, to the estimator
ref_first        1     ref beat of the first reference symbol (no add)
lane_valid       2     beat for lane 0 or lane 1 (for a pilot, its slot only)
beat_pilot       1     pilot beat (else data)
beat_last_pilot  1     last (Pth) pilot of the symbol
beat_pair        9     pair index k
beat_data        48    {Q1, I1, Q0, I0}
beat_ref         4     {code 1, code 0}, a pilot's code in its slot's field
beat_used        2     TUSER[14] and TUSER[12] of a data beat
symbol_end       1     last data beat of a recorded symbol (with valid)
symbol_abort     1     marker without a beat, discards the symbol's sum
===============  ====  =================================================

symbol_end and symbol_abort travel with the lane pipeline to L9.

3 Units
=======

3.1 lane
--------

There is one lane instance per slot, set by the parameter SLOT. Each
lane owns its coefficient SRAM. The lane's ports and their pipeline
stages are below.

====================  ===  ====  =====  =============================================
Port                  Dir  Bits  Stage  Meaning
====================  ===  ====  =====  =============================================
in_valid              in   1     L0     lane_valid[SLOT]
in_pilot              in   1            beat_pilot
in_last_pilot         in   1            beat_last_pilot
in_pair               in   9            beat_pair
in_i, in_q            in   12           this slot's bin
in_ref                in   2            this slot's reference code
in_used               in   1            this slot's used flag (data beats)
in_end, in_abort      in   1            symbol_end, symbol_abort
mod0, mod1            in   3            latched modulation of class 0 and 1
phasor_c, phasor_s    in   14           from tracker
coef_men, coef_wen    out  1            to the coefficient SRAM wrapper
coef_addr             out  9
coef_din              out  32
coef_dout             in   32           raw SRAM output, registered in the lane
pass_wr               in   1            coefficient_pass write for this slot
pass_addr             in   9
pass_data             in   32
host_req              in   1            level until host_grant
host_addr             in   9
host_grant            out  1            pulse when a host read is issued at this edge
host_rdata            out  32           registered word, valid with host_rvalid
host_rvalid           out  1            pulse, one cycle after the word is registered
pilot_valid           out  1     L6     pilot term ready
pilot_last            out  1     L6     last pilot of the symbol
pilot_d_i, pilot_d_q  out  14    L6     derotated pilot D
pilot_ref             out  2     L6     its reference code
pix_valid             out  1     L8     used data bin for the raster
pix_class             out  1     L8
pix_d_i, pix_d_q      out  14    L8     derotated point D
err_valid             out  1     L9     used data bin
err_pair              out  9     L9
err_power             out  29    L9     e_I^2 + e_Q^2
err_end, err_abort    out  1     L9     symbol markers
====================  ===  ====  =====  =============================================

The lane reads its coefficient at edge L1 with the address in_pair and
serves a host read only in a cycle without a lane read or pass write.

3.2 tracker
-----------

The tracker's ports are below.

==================  ===  ====  ================================================================================
Port                Dir  Bits  Meaning
==================  ===  ====  ================================================================================
burst_start         in   1     pulse that sets phi = 0 and the phasor of 0
symbol_start        in   1     pulse at a symbol's first beat, which restarts the pilot sum when it reaches L6
pilot0_*, pilot1_*  in   -     the lanes' pilot outputs (valid, last, d_i, d_q, ref), at most one valid a cycle
phase               out  16    phi
phasor_c, phasor_s  out  14    phasor of phi
update_done         out  1     pulse when the phasor of this symbol is ready
busy                out  1     an update or a burst-start phasor runs
==================  ===  ====  ================================================================================

The update starts when the pilot marked last has been added. phase and
the phasor change together, in one cycle.

3.3 coefficient_pass
--------------------

The unit's ports are below.

====================  ===  ====  ==========================================
Port                  Dir  Bits  Meaning
====================  ===  ====  ==========================================
start                 in   1     pulse, pipeline drained
ref_log2              in   2     a, latched
class1_first          in   10    latched first subcarrier of class 1
class1_last           in   10    latched last subcarrier of class 1
est_rd                out  2     read estimate SRAM even / odd at next edge
est_addr              out  9
est_dout0, est_dout1  in   32    raw SRAM outputs, registered in the unit
est_clr               out  2     write zero to the word on port B
est_clr_addr          out  9
coef_wr               out  2     write coefficient SRAM even / odd
coef_addr             out  9
coef_data             out  32
busy                  out  1
done                  out  1     pulse after the last coefficient write
====================  ===  ====  ==========================================

Subcarrier n is read from estimate SRAM n[0], word n >> 1, in pass cycle
n.

3.4 estimator
-------------

The estimator takes ref_valid, ref_first, beat_pair, beat_data and
beat_ref at L0. For each slot it delivers term_valid, term_first,
term_pair (9) and term_value (32, {S_Q, S_I} 16-bit each) from its L9
registers.

3.5 estimate_rmw
----------------

There is one instance per estimate SRAM, and it owns both ports of that
SRAM. At L9 it takes either the estimator's term or the lane's
err_valid, err_pair and err_power (never both in one cycle). It reads at
edge L10 on port A and writes on port B at edge L12. A first term is
written as it is, a later term adds 16-bit halves, and an error power
adds to a 32-bit word with saturation.

The unit also serves coefficient_pass reads and clears, and host reads
(host_req, host_addr, host_grant, host_rdata, host_rvalid as in the
lane). Host reads wait while coefficient_pass is busy.

3.6 raster
----------

There is one raster instance per lane, and it owns the lane's two
histogram SRAMs. It takes pix_valid, pix_class, pix_d_i and pix_d_q at
L8 and registers the pixel word and half at L9. It reads at edge L10 and
writes at edge L12 as the specification's section 4.3 describes.

Ports window_i, window_q (14) and step (4) hold the latched window. A
pulse on clear_start starts a clear of both SRAMs, 512 cycles on port B,
and clear_done pulses at its end. Host reads use host_req, host_class,
host_addr, host_grant, host_rdata (32, the raw word) and host_rvalid.

3.7 record
----------

The record unit registers err_power of both lanes at L10 and adds them
into the symbol sum with saturation. At err_end it pushes {index, phase,
sum} into a four-entry FIFO, and err_abort discards the sum. The FIFO's
entries have no reset and its read pointer is cleared synchronously, so
m_axis_tdata, decoded from the entries by the read pointer, changes only
at a clock edge. The 3-bit credit output tells ingress how many records
can still be started, counting symbols in flight. The record count,
which gives SYMBOLS and the index, restarts when the first reference
beat of a burst reaches L10, so records of the previous burst still in
the lanes keep their index.

3.8 host and host_access
------------------------

host (aclk) holds the AXI4-Lite slave, the registers and irq. It passes
the registers to the core as levels, commands as one-aclk-cycle pulses,
and takes core events as levels that it acknowledges. host_access (clk)
decodes a host memory read, requests the owning units, sums the two
lanes for a histogram and returns the word with OKAY or SLVERR.

4 Clock-domain handshake
========================

The aclk side keeps a toggle register that flips at every aclk edge. The
clk side registers it, and the first clk cycle of each aclk cycle is the
one in which the two differ. A command pulse from aclk is taken in that
cycle only. A core event or response is a clk-side level that stays set
until the aclk side's acknowledge pulse is taken. Each side also clears
its handshake registers while the other side's synchronized reset is
asserted.

5 Clock gates
=============

The top holds one clock_gate per group. The enable of each is the OR of
the work the unit has next cycle: its input valids, its busy flags and
pending host requests. g_record is also enabled during a core reset,
which clears the record FIFO's read pointer at a clock edge. The gates
and the registers they clock are below.

================  ==========================================
Gate              Clocks
================  ==========================================
g_estimator       estimator
g_pass            coefficient_pass
g_tracker         tracker
g_lane0, g_lane1  lane registers
g_raster0/1       raster registers
g_est0/1          estimate_rmw registers
g_record          record
g_access          host_access
g_mem_*           each SRAM (both ports of a two-port macro)
g_regs            host register file (aclk)
================  ==========================================
