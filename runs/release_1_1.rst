..
   ===========================================================================
   release_1_1.rst
   Release 1.1 build and sign-off run
   ===========================================================================

==========================
Release 1.1 build and run
==========================

1 What changed since release 1.0
================================

Release 1.1 mends the one own-check miss of release 1.0 and two listed
weaknesses of its flow. The RTL, the constraints and the sign-off
configuration are unchanged. The changes are listed below.

- Placement (commit eeb826c). Timing-driven global placement had left a
  long-wire buffer on four stream inputs, up to 911 um from the pin, and
  buffer_ports gave those ports no buffer of their own, so the Liberty
  check of the release 1.0 views missed at s_axis_tlast and
  s_axis_tuser[11]. The placement stage now moves every port buffer that
  stands more than 100 um from its pin onto the pin, before the port nets
  are held, and stops on one that still stands beyond 100 um after
  legalization.
- ECO (commit fe5238a). The ECO reads its constraints after the
  extracted parasitics, as sign-off does, so that the port budgets take
  the same reference register. It reads slew and load misses from
  report_check_types' worst pins, which the counting commands had missed
  at an SRAM output, and puts a buffer beside every SRAM output loaded
  above 90% of its 64 fF limit.
- Flow (commit b537d17). DONT_USE_CELLS is kept sorted and without
  repeats, so a nested make no longer changes the synthesis stamp.

2 What was run
==============

The release was built once from a clean clone of commit b537d17, with
build/ a link to an empty folder, by ``make signoff NUM_CORES=12`` on a
machine with 15 threads. The command builds the block from synthesis to
GDS and views, runs the sign-off command on it (``signoff run
signoff/ofdm_evm.toml -j 12``) and then the project's own checks. The
release run then read the same build from a second clone, at commit
db0de2b, which adds the views of this build to views/ and changes no
flow input, with ``signoff run signoff/ofdm_evm.toml --release -j 12``.

The table below gives the stages of the release build, with the time
each ended (UTC, 20 and 21 December).

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - start
     - 22:48:31
     -
     -
   * - synthesis
     - 22:53:44
     -
     -
   * - floorplan, scan flops, power grid
     - 22:54:01
     -
     -
   * - global placement, scan chains
     - 23:00:13
     -
     -
   * - placement (4 port buffers moved to their pins, 250 held)
     - 23:04:29
     - +0.023
     - -0.285
   * - clock tree (100 hold buffers)
     - 23:07:13
     - +0.055
     - +0.080
   * - global route (87 hold buffers, 73 diodes)
     - 23:15:45
     - -0.071
     - +0.062
   * - detailed route (0 violations)
     - 23:49:55
     - +0.049
     - -0.061
   * - ECO (35 hold buffers, 1 clock-pin and 2 SRAM-output buffers,
       10 diodes)
     - 00:48:40
     - +0.054
     - +0.036
   * - final, GDS
     - 00:52:16
     -
     -
   * - views
     - 00:58:39
     -
     -

The flow to GDS took 2 hours 4 minutes. The detailed-route figures are
those of the ECO's extraction before repair. That extraction found
coef_odd A_DOUT[10] at 64.1 fF, over its 64 fF limit, which the ECO of
release 1.0 would not have seen; the ECO buffered it and hist_l0_c1
A_DOUT[7] (59.1 fF).

The placement stage's log shows the four buffers that release 1.0 left
far from their pins moved:

.. code-block:: text

   PORTBUFFERS moved u_ingress/wire6987 of s_axis_tlast from 909 um to its pin
   PORTBUFFERS moved u_ingress/wire6986 of s_axis_tuser[10] from 589 um to its pin
   PORTBUFFERS moved u_ingress/wire6985 of s_axis_tuser[11] from 673 um to its pin
   PORTBUFFERS moved u_ingress/wire6984 of s_axis_tuser[9] from 324 um to its pin
   PORTBUFFERS moved 4
   PORTBUFFERS held 250
   PORTBUFFERS buffered 250 not held 0 beyond 100 um 0

3 Sign-off in the build
=======================

``make signoff`` ran ``signoff run signoff/ofdm_evm.toml -j 12`` on the
build from 00:59 to about 01:31 UTC. Its verdict line:

.. code-block:: text

   SIGNOFF FAIL ofdm_evm (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, faults

The rebuilt check failed because commit b537d17 still held the views of
release 1.0 (``fail views/ofdm_evm.lef: differs from
build/flow/views/ofdm_evm.lef``). Commit db0de2b adds this build's views.
Every other check passed, the record check included.

4 Release run
=============

The release run read the same build at commit db0de2b from 01:38 to
02:13 UTC (35 minutes on 12 threads, beside the own checks of ``make
signoff`` and, from 01:46, the extra DRC rules). A first release run,
started at 01:00 on 3 threads beside the sign-off run of the build, was
stopped at 01:38 after eight checks had passed, to run it on more
threads once that run had ended. The verdict line of the second:

.. code-block:: text

   SIGNOFF PASS ofdm_evm: 31 passed; not applicable: frozen, levels, faults

Every figure of the release run equals that of the sign-off run inside
``make signoff``, except the RTL simulation's run time. The record check
passed against runs/signoff.csv (sign-off run 2), every figure within
2%. The main figures are given in the table below, with those of release
1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
   * - setup WNS, func, slow / typical / fast (ns)
     - +0.0538 / +2.1593 / +2.6974
     - +0.0476 / +2.1588 / +2.6958
   * - hold WNS, func, slow / typical / fast (ns)
     - +0.0570 / +0.0685 / +0.0291
     - +0.0847 / +0.0649 / +0.0286
   * - setup WNS, shift, slow / typical / fast (ns)
     - +4.4438 / +5.9718 / +6.7981
     - +4.3972 / +5.9465 / +6.7845
   * - hold WNS, shift, slow / typical / fast (ns)
     - +0.0572 / +0.0703 / +0.0291
     - +0.1355 / +0.0845 / +0.0286
   * - worst setup path (func, slow)
     - coef_odd A_DOUT[18] to u_lane1/word[18]
     - the same
   * - worst hold path (fast, both modes)
     - s_axis_tuser[8] to u_ingress/beat_pair[8]
     - s_axis_tdata[22] to u_ingress/beat_data[22]
   * - worst slew, load, fanout (slow)
     - 0.484 of 0.595 ns, 56.57 of 64 fF, 8 of 8
     - 0.470 of 0.595 ns, 62.12 of 64 fF, 8 of 8
   * - clock slew (typical), port skew (clk, slow), clk latency (slow)
     - 127.3 ps, 0.363 ns, 2.177 ns
     - 128.2 ps, 0.410 ns, 2.144 ns
   * - IR drop, VDD and VSS
     - 0.103% (1.24 mV) and 0.089% (1.07 mV)
     - 0.103% (1.24 mV) and 0.088% (1.06 mV)
   * - power (workload, typical)
     - 70.06 mW, SRAMs 25.21 mW, clock 15.14 mW
     - 70.11 mW, SRAMs 25.21 mW, clock 15.15 mW
   * - placed cells, utilization, wire
     - 63,037, 58.0%, 2,652,064 um
     - 63,090, 58.0%, 2,652,467 um
   * - die area (goal at most 3,408,200 um2)
     - 3,408,169 um2
     - 3,408,169 um2
   * - throughput (goal at least 240)
     - 240.01 Mbins/s
     - 240.01 Mbins/s
   * - coverage, mutants
     - 98.4% lines, 97.8% branches, 93.3% and 100% of mutants
     - the same
   * - drc, lvs, routing, antenna
     - passed (590 rules of the main deck), 0 opens, 0 shorts, 0 violations
     - the same

5 Own checks
============

``make signoff`` then ran the project's own checks on the build, from
about 01:31 to 02:06 UTC. Every one passed; the command ended with status 2
only because its sign-off run had failed the rebuilt check (section 3).
The synthesis stamp did not change during the own checks, so no stage
ran again. The table below gives each own check.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset (``make xcheck``)
     - ``XCHECK PASS: 1 cycles with a record, none unknown``
   * - scan shift (``make scan-shift``)
     - ``SCAN SHIFT PASS``, eight chains of 528 to 530 flops (529, 529,
       529, 529, 528, 530, 530, 529), 0 bits wrong
   * - idle power (``make idle-power``)
     - ``IDLE POWER PASS``, 10.74% (standard cells 4.8096 of 44.7999 mW,
       typical corner)
   * - clock arrival (``make clock-report``)
     - ``PASS every port-path register within 0.5 ns of its clock's mean``,
       worst offset +0.363 ns (clk, slow)
   * - flow timing (``make flow-timing``)
     - setup and hold equal to sign-off's to the rounding in all six
       mode and corner pairs
   * - LEF against GDS (``make check-lef``)
     - ``CHECK LEF PASS``, outline 2,254.080 x 1,512.000 um, 272 pins
   * - Liberty against the block (``make check-liberty``)
     - ``CHECK LIBERTY PASS``, worst difference 17.2 ps (s_axis_tuser[10],
       slow, both modes)

The Liberty check compared 2,952 figures: 1,896 agree within 5 ps, 780
within 10 ps and 276 within 20 ps, none beyond. The four ports that
missed in release 1.0 now read 16.5 to 17.2 ps apart, like every other
stream port at the slow corner:

.. code-block:: text

   mode   corner compared  worst diff  port                 outside
   func   slow       266     +0.0172  s_axis_tuser[10]     0
   func   fast       266     +0.0080  scan_out[7]          0
   func   typ        266     +0.0105  scan_out[7]          0
   shift  slow       266     +0.0172  s_axis_tuser[10]     0
   shift  fast       266     +0.0081  scan_out[7]          0
   shift  typ        266     +0.0105  scan_out[7]          0

A run of the same check on the build before ``make signoff`` reached it
(from the clean clone, its own output folder, 2 threads) gave the same
table of every port.

The flow-timing report gave the figures below, which equal sign-off's
(section 4) to the rounding:

.. code-block:: text

   FLOWTIMING func slow setup 0.054 0.000 hold 0.057 0.000
   FLOWTIMING func typ setup 2.159 0.000 hold 0.068 0.000
   FLOWTIMING func fast setup 2.697 0.000 hold 0.029 0.000
   FLOWTIMING shift slow setup 4.444 0.000 hold 0.057 0.000
   FLOWTIMING shift typ setup 5.972 0.000 hold 0.070 0.000
   FLOWTIMING shift fast setup 6.798 0.000 hold 0.029 0.000

6 What failed or was not checked
================================

At the slow corner the Liberty models of all stream ports read 16 to
17 ps from the block's own timing, in the same sense at each, as if the
model clocked the ingress registers about 17 ps earlier. This is inside
the check's 20 ps, but the other ports agree within 10.5 ps. A read of
the final database's clock net shows the clk pin driving two loads:
delaybuf_47_clk, 65 um from the pin, with the 168 ingress registers and
the core reset synchronizer behind it, and clkbuf_0_clk, 930 um away,
with every other clk register. The models are written with no driver
at clk and the block's own timing assumes an sg13g2_buf_8, so the near
branch's edge likely differs most; behind delaybuf_47_clk the ingress
branch runs through eleven more delay buffers before its tree. That
cause is not proven. A session of the final database at slow, with the
constraints read once as they are and once without the clocks' driving
cell, gave the clock arrivals below:

.. code-block:: text

   with sg13g2_buf_8 at clk:  ingress 2.6665  record 2.3496  host 0.9699 ns
   without a driving cell:    ingress 3.0134  record 2.6841  host 1.1639 ns

(u_ingress/beat_pilot, u_record/count[0] and u_host/irq_enable[0]). The
ingress register moved 12.4 ps against the record register, which shows
the near branch's sensitivity to the driver, but in the other direction
from the models' offset, and both arrivals moved by about 0.34 ns, which
the models' insertion delays do not show. The offset therefore has a
cause that these runs do not explain, and no model was written with the
driver.

The placement check of port buffers (check_port_buffers) was seen to
fail on the release 1.0 placement (run record "Own checks failing on
bad inputs"). The trial of the new placement stage on the release 1.0
scan-stitched database, at 8 threads, and a run of the ECO's new
analysis and buffering on the release 1.0 routed database, stopped
before legalization, were made before the build; neither is part of the
release.

The kit's extra DRC rules ran once on the release 1.1 GDS, with
``signoff run signoff/ofdm_evm_extra_drc.toml --only drc -j 2`` from the
release clone, from 01:46 to 04:09 UTC (8,595 seconds, beside the other
runs of this record), and passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8595 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

The density rules were not run, as the flow inserts no fill.

7 After the release
===================

Mutant 14 of sign-off's mutant check clocks the coefficient pass's clock
gate on the inverted edge, and survived in both releases. A bench run of
the RTL with clk inverted at g_pass (``signoff run --only bench`` in a
scratch clone) passed every test and measured a coefficient pass of
1,049 cycles instead of 1,050: the pass runs half a cycle early and
releases TREADY one cycle sooner. Commit 4c9b87c gives the pass's exact
length in the design specification's section 4.4 and makes the bench
fail any pass of another length. On the design the bench passed its 16
items; on that RTL it failed:

.. code-block:: text

   fail run/test=modulation: BENCH FAIL: 3 errors in test modulation, after: ERROR at 18053.4 ns: TREADY low 1049 cycles after a reference symbol, not 1050

CI at commit 4c9b87c (``bash .ci/run`` in a clean clone with an empty
HOME, 02:32 to 02:52 UTC, exit status 0) ran ``signoff run --only lock,design,bench,mutants,coverage``:
mutant 14 was caught (test backpressure), and the mutant figure rose to
96.7% (29 of 30 caught), with mutant 11 the one survivor. Coverage was
unchanged (98.4% lines, 97.8% branches). The bench change is not part
of the release 1.1 commit, whose release run used the earlier bench.
