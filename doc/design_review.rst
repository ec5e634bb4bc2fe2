..
   ===========================================================================
   design_review.rst
   ofdm_evm design review findings and their coverage
   ===========================================================================

=========================
ofdm_evm design review
=========================

1 Scope
=======

The plan was reviewed against the requirements before design work. A
second set of cases was read against the plan and the requirements
later. Each finding below gives the failing case, its severity, the fix
in the specification, and the test or run that covers it. A bench run is
named by its plusargs (test=NAME). Where the coverage is still open the
row says so.

2 Findings
==========

The first review's findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - aresetn alone drops the aclk command level and the clk side clears
       the histograms unasked. rst_n alone during a pending read replays it
       after release.
     - serious
     - Commands are one-cycle aclk pulses taken once. Handshake registers
       are cleared while the other domain is in reset. An access in flight
       ends with SLVERR (specification, section 5.2).
     - test=host_reset, test=core_reset
   * - DR-2
     - A host read in the first cycles after rst_n returns power-up SRAM
       contents.
     - serious
     - Host memory reads end with SLVERR until the post-reset clear has
       finished.
     - test=core_reset
   * - DR-3
     - A host read meets the last bin's write on one word and returns an
       undefined sum.
     - serious
     - A host read is issued only with no write to its word in flight. The
       raster skips a read that meets the landing write and forwards. The
       two-port wrapper asserts on a same-word read and write.
     - test=host_traffic, and the wrapper assertion in every run
   * - DR-4
     - After rst_n alone in mid reference symbol, or arming in mid symbol,
       a burst starts in mid symbol and 400 coefficients are undefined.
     - serious
     - Ingress follows TLAST always, drops up to the first TLAST after a
       core reset, and starts a burst only on a reference symbol after a
       TLAST.
     - test=core_reset, test=b2b
   * - DR-5
     - With N = 2, the second reference ends the burst of the first, so no
       average is formed.
     - serious
     - A burst ends at the first reference after a data symbol, or at
       disarm. Data before N references is dropped with REFS_SHORT.
     - test=averaging
   * - DR-6
     - Reads after a burst never complete because the clock gates of the
       memories are closed.
     - serious
     - A pending host access enables the gates of host_access and of the
       addressed memory.
     - test=host_traffic, and the idle window of test=workload
   * - DR-7
     - A burst's first reference adds to the previous burst's error sums,
       and its reads and writes meet the lanes' last error updates.
     - serious
     - The first reference writes without adding. Terms and error powers
       share one read-modify-write unit, entered at L9.
     - test=b2b, test=core_reset
   * - DR-8
     - The SRAM data inputs need 1.03 to 1.07 ns of hold at slow, above the
       plan's 0.85 ns.
     - minor
     - Hold is budgeted per pin group from the Liberty, with delay on the
       SRAM inputs or macros clocked ahead.
     - Hold delay cells on the SRAM inputs, placed by the flow's hold
       repair at both corners. In sign-off run 1 on the first routed GDS
       (run record "First routed database, ECO and GDS", sections 5
       and 6), hold met at every corner (+0.017 ns at fast), with 95 SRAM
       input pins behind 165 of the 1,088 hold delay cells.

3 Further cases
===============

Further failing cases, read against the plan and the requirements after
the findings above, are listed below with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A pair with one null subcarrier adds amplified noise to the error
       sums and two false points to the histograms.
     - serious
     - TUSER[12] and TUSER[14] mark the slots of a data beat as used. An
       unused slot adds nothing (specification, section 2.1).
     - test=nulls
   * - R2-2
     - The asynchronous assertion of one domain's reset changes registers
       that the other domain reads, inside its setup window.
     - serious
     - Each reset synchronizer asserts and releases at its own clock edge,
       so the other domain sees a synchronous signal that timing covers.
       The flow repairs the paths through the clear pins with the preset
       and clear arcs on, m_axis_tvalid comes from a register, and the
       record FIFO's read pointer is cleared synchronously, so no clear
       arc reaches m_axis_tdata (specification, section 5.2).
     - make flow-timing, clear-arc paths to the other domain and the
       ports in both modes at slow, typical and fast: met at +1.350 ns
       (clk to aclk) and +1.990 ns (aclk to clk), functional outputs
       +1.667 ns at slow, no path to m_axis_tdata (release 1.4 build)
   * - R2-3
     - The first complete burst after a core reset is lost, because ingress
       drops its whole first reference symbol.
     - serious
     - With TVALID low when the post-reset clear ends, the next beat is a
       symbol start (specification, section 2.2).
     - test=core_reset
   * - R2-4
     - Skew between clk and aclk at the pins breaks hold on paths between
       the two clocks, though the block signs off.
     - serious
     - The skew at the pins is a limit for chip integration, and the SDC
       adds it to the uncertainty between the clocks.
     - the SDC, and the integration notes
   * - R2-5
     - A full record FIFO has no defined outcome, and a record can be lost.
     - serious
     - Ingress holds TREADY low at a symbol start until a record can be
       taken, counting records in the pipeline.
     - test=backpressure
   * - R2-6
     - Reference symbols beyond N have no defined outcome and can add LS
       terms to cleared error sums.
     - serious
     - They are accepted and dropped, with no memory write.
     - test=format
