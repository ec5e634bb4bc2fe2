..
   ===========================================================================
   release_1_3.rst
   Release 1.3 build and sign-off run
   ===========================================================================

==========================
Release 1.3 build and run
==========================

1 What changed since release 1.2
================================

Release 1.3 mends five RTL defects that broke rules of the design
specification and the interface datasheet at the ports, and two flow
defects, and it times the reset clear arcs that sign-off leaves untimed.
The outline, the pins, the clock tree stage and the sign-off
configuration are unchanged.

Each RTL defect has a check in the bench that fails on release 1.2's RTL
(the RTL of tag v1.2 built with the new bench) and passes on the new
RTL. The bench printed these lines on release 1.2's RTL:

.. code-block:: text

   format:       record mismatch: got 00010870006e4e20 expected 0001000400000168 (index 1, phase 4, error sum 360)
   modulation:   record mismatch: got 00000000c7fdc890 expected 0000000000021170 (index 0, phase 0, error sum 135536)
   host_traffic: TREADY low 1566 cycles after a reference symbol with a CLEAR written during the pass, limit 1100
   host_traffic: error sum in the first gapless data symbol: read of 4190 answered after 4012 cycles, limit 536
   b2b:          SYMBOLS in the first reference symbol of a new burst: read of 002c gave 00000003, expected 00000000

The mends are at the causes (commit 156b2ab). The tracker restarts its
pilot sum when a symbol's first beat reaches L6, where the pilot terms
arrive, instead of at L0. Ingress takes the burst's lane, raster and pass
settings one cycle after the burst's first beat and applies them at the
pass, instead of reading the host registers at the pass. With P = 0,
ingress holds TREADY after a TLAST while a host memory read waits,
until the read is issued. A CLEAR enters during the coefficient pass and
runs alongside it. The record count restarts when the burst's first
reference beat reaches L10 instead of at the pass.

The flow defects were mended in commit a563529. flow/eco_hold.tcl called
repair_antennas_all_nets without sourcing the file that defines it, and
the synthesis stamp left out SYNTH_ARGS.

2 Reset clear arcs
==================

Each reset synchronizer clears its registers at its own clock edge, and
sign-off's timer times those paths only up to the clear pins (recovery
and removal). With OpenSTA's preset and clear arcs on, the tree-stage
database of release 1.2's RTL, read with the flow's estimate at the slow
corner, had 1,332 failing endpoints, the worst at -3.58 ns. Most lay in
the synchronizer's own domain (the lanes' pipeline registers, SRAM
inputs and clock-gate enables). Those registers are cleared by the same
edge, and the memories hold no defined contents across a core reset, so
these paths are reported and not judged. Across the domains and at the
ports, three groups failed:

.. code-block:: text

   u_host/s_axil_rdata[12]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   16.64   17.17   -0.53 (VIOLATED)
   m_axis_tvalid (output)                  6.13    6.43   -0.30 (VIOLATED)
   m_axis_tdata[21] (output)               6.13    8.22   -2.09 (VIOLATED)

Nothing had timed the core reset beyond its recovery checks, which had
over 3 ns of slack, so the placement's electrical repair had run it
through chains of up to 40 buffers. The changes:

- The flow's constraints turn the arcs on (commit 98c6c21), so that every
  repair from placement on sees the paths. Paths into the synchronizer's
  own clock, and those from test_mode and the reset ports, are not
  repaired.
- m_axis_tvalid comes from a register (commit 02598d8). A register for
  m_axis_tdata was tried in the same commit. Its 64 drivers stood at the
  east edge, the hold margin at the port budget put 64 delay cells
  beside the pins, and global routing after the repair ended with
  GRT-0116 (congestion). TDATA is decoded from the FIFO again (commit
  7e0eae5), and its clear arcs stay a listed miss: TDATA is read only
  while TVALID is high, and the same edge clears m_axis_tvalid.
- The shift mode holds rst_n and aresetn at 1 by case analysis, as the
  tester does (commit 98c6c21).

make flow-timing now times these paths in each mode and corner
(commit 353d2c2). On the tree-stage database of release 1.2's RTL, with
placement-estimated wires in place of the extraction, it reported
``verdict MISS`` (m_axis_tdata at -0.638 ns, slow), and in the shift
mode no path, with the resets held.

The first full build with these changes (commit 7e0eae5) reached the
final database with the flow reporting setup +0.088 ns and hold
+0.044 ns, but make flow-timing then read recovery at -6.26 ns:

.. code-block:: text

   Startpoint: u_core_reset/stage2$_DFF_P_
   Endpoint: u_raster0/read_word0[29]$_DFF_PN0_
             (recovery check against rising-edge clock clk)
   ...
                                       -6.260   slack (VIOLATED)

all_registers -data_pins also returns the clear pins (4,234 of 19,062),
so the exceptions for the synchronizer's own domain had removed every
recovery check from the flow, and the repairs had rebuffered the core
reset for the port paths at the cost of the rest of the tree. Commit
1296c0e takes the clear pins out of the exceptions' endpoints, and commit
10648d6 leaves them out of the flow-timing check's groups. That build was
stopped before its views and was not signed off.

3 The release build
===================

The release build was made in the project's build folder on a machine
with 15 threads, by ``make views NUM_CORES=12`` at commit 1296c0e from
02:10:26 UTC on 22 December. Synthesis was not run again: its inputs
(the RTL, the design description, the functional constraints and the
synthesis settings) were the same in content as at commit 7e0eae5, whose
synthesis had ended at 01:04:08. Every stage from the floorplan on ran,
since the flow's constraints are an input of each. The stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - synthesis (commit 7e0eae5)
     - 01:04:08
     -
     -
   * - floorplan, scan flops, power grid
     - 02:10:49
     -
     -
   * - global placement, scan chains
     - 02:13:37
     -
     -
   * - placement
     - 02:15:03
     - +0.040
     - -0.288
   * - clock tree (674 hold buffers)
     - 02:16:14
     - +0.007
     - +0.081
   * - global route (20 hold buffers)
     - 02:19:40
     - -0.015
     - +0.070
   * - detailed route (0 violations)
     - 02:34:17
     -
     -
   * - ECO (33 hold buffers, one clock-pin buffer at
       u_ingress/clear_start, two SRAM-output buffers)
     - 02:59:24
     - +0.117
     - +0.041
   * - second hold round (hold above its 0.04 ns trigger, no change)
     - 02:59:24
     - +0.117
     - +0.041
   * - final, GDS, views
     - 03:06:32
     -
     -

Each figure is the stage's own report, with the flow's constraints, so
it includes the clear-arc paths that the flow repairs. The ECO's
figures are those of its extraction after the repair (before the repair:
setup +0.115, hold -0.031 ns).

4 Sign-off
==========

Commit dc4b5b6 adds the build's views. The release run at commit
dc4b5b6 failed crossings, because the shift mode's reset crossing
entry matched nothing once the shift mode held the resets:

.. code-block:: text

   FAIL  crossings    3 of 4 items passed, 88 s
           fail other/rst_n: rst_n, aresetn: matches no crossing that an earlier entry has not taken

It was stopped, and commit 2b0e36a drops the entry (``signoff run
--only crossings`` then passed, 3 of 3 items). The first release run at
commit 2b0e36a ended with every check passed but the record check:

.. code-block:: text

   FAIL  record       18 of 21 items passed, 0 s
           fail excepted_endpoints: 8, recorded as 8564 (within 0.02)
           fail exceptions: 9, recorded as 8 (within 0.02)
           fail timed_endpoints: 22160, recorded as 26046 (within 521)

The shift mode's case analysis removes the reset recovery checks and the
exceptions that covered them there. A record run (``signoff run
signoff/ofdm_evm.toml --record``) at commit 2b0e36a renewed
runs/signoff.csv (SIGNOFF PASS, 30 passed), and commit 27eba4d commits it
with signoff/pending. The release run there (``--release -j 12``) from
03:48:43 to 04:04:10 UTC ended:

.. code-block:: text

   SIGNOFF PASS ofdm_evm: 31 passed; not applicable: frozen, levels, faults

Commit 27eba4d is tagged v1.3. The table below compares its figures with
release 1.2's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.2
   * - setup WNS, func, slow / typical / fast (ns)
     - +0.1167 / +2.2188 / +3.0452
     - +0.0633 / +2.1951 / +3.0490
   * - hold WNS, func, slow / typical / fast (ns)
     - +0.1766 / +0.0844 / +0.0415
     - +0.1026 / +0.0800 / +0.0506
   * - setup WNS, shift, slow / typical / fast (ns)
     - +17.82 / +18.50 / +18.88
     - +4.8729 / +6.2110 / +6.9718
   * - hold WNS, shift, slow / typical / fast (ns)
     - +0.2454 / +0.1403 / +0.0678
     - +0.1743 / +0.1181 / +0.0682
   * - worst setup path (func, slow)
     - coef_odd A_DOUT[14] to u_lane1/word[14]
     - coef_even A_DOUT[21] to u_lane0/word[21]
   * - recovery and removal, func (ns)
     - +0.817 (slow) and +0.329 (fast)
     - \-
   * - clock: clk latency at slow, slew, port skew
     - 1.710 ns, 92.4 ps, 0.192 ns
     - 1.704 ns, 52.9 ps, 0.158 ns
   * - power, workload (mW): total, SRAM, clock
     - 64.48, 25.20, 9.29
     - 64.25, 25.20, 9.59
   * - IR drop, VDD / VSS
     - 1.07 / 1.08 mV
     - 1.07 / 0.95 mV
   * - wire (um), placed cells, utilization
     - 2,635,805, 62,613, 57.3%
     - 2,617,645, 62,092, 57.1%
   * - synthesized cells, logic cells, registers
     - 55,094, 51,826, 4,302
     - 54,765, 51,513, \-
   * - coverage lines / branches; mutants all / control
     - 98.4% / 98.2%; 93.3% / 100%
     - 98.4% / 97.8%; 96.7% / 100%

The shift mode's setup rose because the reset ports no longer reach the
clear pins there. The clock slew rose from 52.9 to 92.4 ps at
u_raster0/clearing, still below the 150 ps limit. The mutant check's
second survivor, mutant 26, holds bit 3 of the tracker's marker_start at
1 in its clock request, which keeps the tracker's clock gate open longer
and changes no port.

5 Own checks
============

The project's own checks ran on the release build (``make -o
build/flow/6_final.odb TARGET``, so that no stage ran again):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset (``make xcheck``)
     - XCHECK PASS
   * - scan shift (``make scan-shift``)
     - SCAN SHIFT PASS, 8 chains of 537 to 538 flops
   * - clock arrival (``make clock-report``)
     - PASS; clk at slow 1.535 / 1.710 / 1.945 ns (spread 0.410), port
       registers within 0.192 ns of the mean
   * - idle power (``make idle-power``)
     - IDLE POWER PASS, 8.93% (idle 3.5049 mW of 39.2377 mW; clock tree
       9.3583 and gates 0.0836 mW sustained)
   * - flow timing (``make flow-timing``)
     - setup and hold equal to sign-off's in all six mode and corner
       pairs; clear arcs MISS at slow and typical (below)
   * - LEF against GDS (``make check-lef``)
     - CHECK LEF PASS, 272 pins
   * - Liberty against the block (``make check-liberty``)
     - CHECK LIBERTY PASS, 2,952 figures, worst 8.2 ps (s_axis_tuser[10],
       slow)

The clear-arc lines of the functional mode at slow:

.. code-block:: text

   CLEARARCS func slow clk>aclk setup 1.055 hold 3.42
   CLEARARCS func slow clk>outputs setup 2.022 hold 2.026
   CLEARARCS func slow clk>m_axis_tdata setup -2.961 hold 3.949
   CLEARARCS func slow clk>clk(reported) setup -4.72
   CLEARARCS func slow aclk>clk setup 1.248 hold 1.982
   CLEARARCS func slow aclk>outputs setup 3.043 hold 2.025
   CLEARARCS func slow aclk>aclk(reported) setup 9.747
   CLEARARCS func slow verdict MISS (1 of 10 judged figures negative)

At typical m_axis_tdata reads -0.010 ns, and at fast every group is met.
The shift mode has no such path at any corner, since it holds the
resets. The core reset reaches u_record/read_pointer 4.2 ns after the
synchronizer's clock edge at slow, and the read multiplexer then takes
2.5 ns to the port. This miss stands in signoff/pending.

6 Clean build
=============

A clean clone of commit 44edf82, with build/ a link to an empty folder,
ran ``make signoff NUM_CORES=12`` from 04:05:19 UTC. Its 3_3_place,
5_2_route and 6_final databases are byte for byte those of the release
build (cmp), its GDS differs only in the header's date, and its six
committed views are equal to the ones it built. Its sign-off run ended:

.. code-block:: text

   SIGNOFF PASS ofdm_evm: 30 passed; not applicable: lock, frozen, levels, faults

The lock check does not apply in that clone, which has no lock beside
it. The make signoff target then went on to the own checks. The
four-state reset check passed (XCHECK PASS), and the target was stopped
in the scan-shift check at 05:17 UTC, so the own-check figures of
section 5 are those of the release build.

7 Not run
=========

The kit's extra DRC rules were not run on this GDS. On the release
build, the make signoff target was not run as one command: its stages
ran by ``make views``, the sign-off command by hand, and each own check
by its own target.
