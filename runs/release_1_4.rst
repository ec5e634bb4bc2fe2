..
   ===========================================================================
   release_1_4.rst
   Release 1.4 build and sign-off run
   ===========================================================================

==========================
Release 1.4 build and run
==========================

1 What changed since release 1.3
================================

Release 1.3 left one own check missing: the core reset's clear of the
record FIFO reached m_axis_tdata 2.961 ns after its 3.75 ns output
budget at slow (record "Release 1.3 build and run", section 5). The
clear reached u_record/read_pointer 4.2 ns after the synchronizer's
clock edge, and the FIFO's read multiplexer then took 2.5 ns to the
port. A register for TDATA had been tried and had failed global routing.

Release 1.4 takes the clear arcs off that port instead (commit
78e5212). The FIFO's 256 entry registers have no reset, and its read
pointer is cleared synchronously: a rising clk edge with the core reset
asserted sets it to 0. The read pointer is then cleared one edge after
the write pointer and the count, while m_axis_tvalid is held low, so no
pop meets the difference. The record's clock request includes the core
reset, so that its gated clock runs during the reset. m_axis_tdata then
changes only at a clock edge, through the read multiplexer, as on any
read, and sign-off's output budget check times it. The flow's
constraints lose their false path for the clear arcs to m_axis_tdata,
since no such path is left.

The four-state reset check first failed on a version without the clock
request term, since the gated clock did not run during the reset and
the read pointer stayed unknown:

.. code-block:: text

   unknown m_axis_tdata at 26328.1 ns
   XCHECK FAIL: 1 unknown control outputs

The bench's core_reset run had passed on that version, and on one whose
read pointer had no reset at all, because it reset the core only where
the read pointer was at 0. Commit d3608a8 adds two steps to that run: a
core reset after a burst that leaves one record read, and one with a
record read and two waiting behind m_axis_tready held low. After each,
the whole avg1 case must give its four records in order. On both bad
versions the run failed:

.. code-block:: text

   BENCH FAIL: 8 errors in test core_reset, after: ERROR at 456710.9 ns: record mismatch:
     got 0001048c001f954b expected 0000035d002856f2 (index 0, phase 861, error sum 2643698)

The bench's twelve runs took 2.24 s against 2.26 s before.

2 The build
===========

The build was made by ``make views NUM_CORES=12`` at commit 78e5212,
from an empty build folder on a machine with 15 threads, from 05:48 UTC
on 22 December. Every stage ran, synthesis included.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - synthesis
     - 05:50:02
     -
     -
   * - floorplan, scan flops, power grid
     - 05:50:07
     -
     -
   * - global placement, scan chains
     - 05:51:49
     -
     -
   * - placement
     - 05:52:51
     - -0.016
     - -0.279
   * - clock tree (588 hold buffers)
     - 05:53:39
     - +0.056
     - +0.081
   * - global route (21 hold buffers, no overflow)
     - 05:55:54
     - -0.094
     - +0.080
   * - detailed route (0 violations)
     - 06:08:30
     -
     -
   * - ECO (22 hold buffers, one clock-pin buffer at
       u_ingress/ref_valid, four SRAM-output buffers, 20 diodes)
     - 06:23:30
     - +0.127
     - +0.039
   * - second hold round (1 hold buffer)
     - 06:32:27
     - +0.126
     - +0.050
   * - final, GDS, views
     - 06:35:55
     -
     -

Each figure is the stage's own report, with the flow's constraints. The
ECO's figures are those of its extraction after the repair (before the
repair: setup +0.123, hold -0.021 ns). The ECO's hold figure was below its 0.04 ns margin, so the second hold round
repaired again against the routed wires. Commit 6b2e6d6 adds the views
of this build.

3 Sign-off
==========

The release run, ``signoff run signoff/ofdm_evm.toml --release -j 10``
at commit 6b2e6d6, read the build from 06:36:07 to 06:49:16 UTC and
ended:

.. code-block:: text

   SIGNOFF PASS ofdm_evm: 31 passed; not applicable: frozen, levels, faults

Its record check passed against runs/signoff.csv of release 1.3, so the
record was not renewed. The table compares its figures with release
1.3's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.3
   * - setup WNS, func, slow / typical / fast (ns)
     - +0.1259 / +2.2126 / +3.0158
     - +0.1167 / +2.2188 / +3.0452
   * - hold WNS, func, slow / typical / fast (ns)
     - +0.2026 / +0.1057 / +0.0504
     - +0.1766 / +0.0844 / +0.0415
   * - setup WNS, shift, slow / typical / fast (ns)
     - +17.74 / +18.45 / +18.85
     - +17.82 / +18.50 / +18.88
   * - hold WNS, shift, slow / typical / fast (ns)
     - +0.2411 / +0.1358 / +0.0503
     - +0.2454 / +0.1403 / +0.0678
   * - worst setup path (func, slow)
     - est_odd A_DOUT[13] to u_coefficient_pass/estimate_odd[13]
     - coef_odd A_DOUT[14] to u_lane1/word[14]
   * - m_axis_tdata output budget, func, slow (ns)
     - +1.285 (from u_record/read_pointer[0])
     - clear arcs -2.961 (flow-timing)
   * - recovery and removal, func (ns)
     - +0.708 (slow) and +0.396 (fast)
     - +0.817 (slow) and +0.329 (fast)
   * - clock: clk latency at slow, slew, port skew
     - 1.743 ns, 81.4 ps, 0.174 ns
     - 1.710 ns, 92.4 ps, 0.192 ns
   * - power, workload (mW): total, SRAM, clock
     - 64.03, 25.20, 8.94
     - 64.48, 25.20, 9.29
   * - IR drop, VDD / VSS
     - 0.85 / 0.95 mV
     - 1.07 / 1.08 mV
   * - wire (um), placed cells, utilization
     - 2,623,639, 62,470, 57.2%
     - 2,635,805, 62,613, 57.3%
   * - synthesized cells, logic cells, registers
     - 54,937, 51,683, 4,302
     - 55,094, 51,826, 4,302
   * - coverage lines / branches; mutants all / control
     - 98.4% / 98.2%; 93.3% / 100%
     - 98.4% / 98.2%; 93.3% / 100%

The mutant check's survivors are the same two as in release 1.3: mutant
11 (host_access) and mutant 27, which is release 1.3's mutant 26 (bit 3
of the tracker's marker_start held at 1 in its clock request) under a
new number.

4 Own checks
============

The project's own checks ran on the same build (``make -o
build/flow/6_final.odb -o build/flow/6_final.gds NUM_CORES=3 TARGET``,
so that no stage ran again), from 06:36 to 06:46 UTC:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flow timing (``make flow-timing``)
     - setup and hold equal to sign-off's in all six mode and corner
       pairs; clear arcs MET in both modes at every corner (below)
   * - four-state reset (``make xcheck``)
     - XCHECK PASS
   * - scan shift (``make scan-shift``)
     - SCAN SHIFT PASS, 8 chains of 537 to 538 flops
   * - idle power (``make idle-power``)
     - IDLE POWER PASS, 8.98% (idle 3.4798 mW of 38.7592 mW; clock tree
       8.9965 and gates 0.0846 mW sustained)
   * - clock arrival (``make clock-report``)
     - PASS; clk at slow 1.618 / 1.743 / 1.921 ns (spread 0.303), port
       registers within 0.174 ns of the mean
   * - LEF against GDS (``make check-lef``)
     - CHECK LEF PASS, 272 pins
   * - Liberty against the block (``make check-liberty``)
     - CHECK LIBERTY PASS, 266 ports in each mode and corner, worst
       8.2 ps (s_axis_tlast, slow)

The clear-arc lines of the functional mode at slow:

.. code-block:: text

   CLEARARCS func slow clk>aclk setup 1.35 hold 3.135
   CLEARARCS func slow clk>outputs setup 1.667 hold 2.344
   CLEARARCS func slow clk>m_axis_tdata setup none hold none
   CLEARARCS func slow clk>clk(reported) setup -5.429
   CLEARARCS func slow aclk>clk setup 1.99 hold 1.836
   CLEARARCS func slow aclk>outputs setup 2.818 hold 2.282
   CLEARARCS func slow aclk>m_axis_tdata setup none hold none
   CLEARARCS func slow aclk>aclk(reported) setup 10.424
   CLEARARCS func slow verdict MET (0 of 8 judged figures negative)

No clear-arc path reaches m_axis_tdata at any corner. At typical the
judged groups read at least +1.056 ns and at fast +0.623 ns. The shift
mode has no such path, since it holds the resets. The clock-tree report
(``make clock-tree-report``) counts 649 hold cells in the final database
(release 1.3: 727), none of them between the two clocks.

5 Clean build
=============

A clean clone of commit cad32f9 beside the project's checkout, with
build/ a link to an empty folder of its own, ran ``make signoff
NUM_CORES=12`` from 06:50:49 UTC. It built every stage from synthesis
(GDS at 07:36:52), ran the sign-off command from 07:38:52 to 07:51:45,
then the own checks, and ended at 08:01:48 with exit status 0:

.. code-block:: text

   SIGNOFF PASS ofdm_evm: 31 passed; not applicable: frozen, levels, faults
   XCHECK PASS: 1 cycles with a record, none unknown
   SCAN SHIFT PASS
   IDLE POWER PASS
   PASS every port-path register within 0.5 ns of its clock's mean
   CLEARARCS func slow verdict MET (0 of 8 judged figures negative)
   CHECK LEF PASS: outline and every pin of build/flow/views/ofdm_evm.lef agree with build/flow/6_final.gds
   CHECK LIBERTY PASS: every port's setup and hold slack within 0.020 ns of the block's, both modes, three corners

The lock check ran and passed in that clone. Its 3_3_place, 5_2_route,
5_4_hold and 6_final databases are byte for byte those of the release
build (cmp), its synthesized netlist differs only in the source paths of
its attributes, and its six views equal the committed ones. Its figures
are those of sections 3 and 4 (setup +0.126 ns, idle ratio 8.98%, clk
at slow 1.618 / 1.743 / 1.921 ns). This run signs the design off.

6 Extra DRC rules
=================

The kit's extra DRC rules ran on the release GDS (the build of commit
78e5212), with ``signoff run signoff/ofdm_evm_extra_drc.toml --only drc
-j 3 --out build/signoff_extra_drc`` at commit cad32f9, from 06:50:46 to
07:16:25 UTC, beside the clean build of section 5. It ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1539 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL ofdm_evm_extra_drc (not signed off): 1 passed; not run: lock, design, ...

Its deck item ran 862 KLayout rules with no marker.

7 Not run
=========

The density rules of the kit's DRC were not run, since the flow inserts
no fill. The SRAM macros are black boxes to both DRC runs.
