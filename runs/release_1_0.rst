..
   ===========================================================================
   release_1_0.rst
   Release 1.0 build and sign-off run
   ===========================================================================

==========================
Release 1.0 build and run
==========================

1 What was run
==============

The release was built once from a clean clone of commit 6d142fe, with
build/ a link to an empty folder, by ``make signoff NUM_CORES=12`` on a
machine with 15 threads. The command builds the block from synthesis to
GDS and views, runs the sign-off command on it (``signoff run
signoff/ofdm_evm.toml``) and then the project's own checks. The release
run then read the same build from a second clone, at the commit that adds
the views of this build to views/ (139731f) and removes the last pending
rows (773ef78), with ``signoff run signoff/ofdm_evm.toml --release -j 6``.
Neither commit changes a flow input, so the build is that of commit
773ef78 too, as the stage stamps (hashes of each stage's inputs) show.

Two earlier clean builds were stopped. One, of commit d237159, was
stopped by hand during synthesis, after the port-buffer hold of that
commit stopped repair_design in a placement trial (RSZ-3006, a held
load pin). The other, of commit 9cee3cf, stopped in global routing with
ODB-0373, since antenna repair can't join a diode to a held port net.
Commit 6d142fe releases the port nets around antenna repair.

The table below gives the stages of the release build, with the time
each ended. Run 3's sign-off and the kit's extra DRC rules ran on the
same machine during parts of it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - start
     - 17:30:09
     -
     -
   * - synthesis
     - 17:35:17
     -
     -
   * - floorplan, scan flops, power grid
     - 17:35:33
     -
     -
   * - global placement, scan chains
     - 17:44:18
     -
     -
   * - placement (250 port buffers held)
     - 17:48:18
     - +0.023
     - -0.285
   * - clock tree (root split, 100 hold buffers)
     - 17:51:53
     - +0.055
     - +0.080
   * - global route (80 hold buffers, 76 diodes)
     - 18:10:55
     - -0.253
     - -0.087
   * - detailed route (0 violations)
     - 18:49:43
     - +0.047
     - -0.061
   * - ECO (111 hold buffers, 20 diodes)
     - 19:32
     - +0.048
     - +0.018
   * - final, GDS
     - 19:36:03
     -
     -
   * - views
     - 19:42:41
     -
     -

The flow to GDS took 2 hours 6 minutes. The detailed-route figures are
those of the ECO's extraction before repair.

2 Sign-off in the build
=======================

``make signoff`` ran ``signoff run signoff/ofdm_evm.toml -j 12`` on the
build from 19:42 to about 20:20 UTC. Its verdict line:

.. code-block:: text

   SIGNOFF FAIL ofdm_evm (not signed off): 29 passed; failed: electrical, rebuilt; not applicable: frozen, levels, faults

Both failures were of the commit, not of the build. The rebuilt check
compared the build's views with those of run 2 that commit 6d142fe still
held (``fail views/ofdm_evm.lef: differs from build/flow/views/ofdm_evm.lef``).
The electrical check found no miss, and failed only because the pending
rows for capacitance and fanout of commit 6d142fe no longer matched one
(``nothing fails under the pending row ofdm_evm:electrical:fanout/*:
remove the row``). Commits 139731f and 773ef78 mend both.

3 Release run
=============

The release run read the same build at commit 773ef78 from 19:43 to
20:31 UTC (47 minutes on 6 threads, beside the sign-off run of the build
and the extra DRC rules). Its verdict line:

.. code-block:: text

   SIGNOFF PASS ofdm_evm: 31 passed; not applicable: frozen, levels, faults

Every figure of the release run equals that of the sign-off run inside
``make signoff``, except the RTL simulation's run time. The record check
passed against runs/signoff.csv (sign-off run 2), every figure within 2%.
The main figures are given in the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - setup WNS, func, slow / typical / fast
     - +0.0476 / +2.1588 / +2.6958 ns
   * - hold WNS, func, slow / typical / fast
     - +0.0847 / +0.0649 / +0.0286 ns
   * - setup WNS, shift, slow / typical / fast
     - +4.3972 / +5.9465 / +6.7845 ns
   * - hold WNS, shift, slow / typical / fast
     - +0.1355 / +0.0845 / +0.0286 ns
   * - worst slew, load, fanout (slow)
     - 0.470 of 0.595 ns, 62.12 of 64 fF, 8 of 8
   * - clock slew (typical), port skew (clk, slow), clk latency (slow)
     - 128.2 ps, 0.410 ns, 2.144 ns
   * - IR drop, VDD and VSS
     - 0.103% (1.24 mV) and 0.088% (1.06 mV)
   * - power (workload, typical)
     - 70.11 mW, SRAMs 25.21 mW, clock 15.15 mW
   * - placed cells, utilization, wire
     - 63,090, 58.0%, 2,652,467 um
   * - die area (goal at most 3,408,200 um2)
     - 3,408,169 um2
   * - throughput (goal at least 240)
     - 240.01 Mbins/s
   * - coverage, mutants
     - 98.4% lines, 97.8% branches, 93.3% and 100% of mutants
   * - drc, lvs, routing, antenna
     - passed (590 rules of the main deck), 0 opens, 0 shorts, 0 violations

4 Own checks
============

``make signoff`` then ran the project's own checks on the build, from
about 20:20 to 21:01 UTC. It ended with status 2, because the sign-off run
and the Liberty check failed. The table below gives each own check.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset (``make xcheck``)
     - ``XCHECK PASS: 1 cycles with a record, none unknown``
   * - scan shift (``make scan-shift``)
     - ``SCAN SHIFT PASS``, eight chains of 528 to 530 flops, 0 bits wrong
   * - idle power (``make idle-power``)
     - ``IDLE POWER PASS``, 10.72% (standard cells 4.8079 of 44.8480 mW,
       typical corner)
   * - clock arrival (``make clock-report``)
     - ``PASS every port-path register within 0.5 ns of its clock's mean``,
       worst offset +0.410 ns (clk, slow)
   * - flow timing (``make flow-timing``)
     - setup equal to sign-off's in all six pairs, hold 10 to 17 ps off at
       the port paths (section 6)
   * - LEF against GDS (``make check-lef``)
     - ``CHECK LEF PASS``, outline 2,254.080 x 1,512.000 um, 272 pins
   * - Liberty against the block (``make check-liberty``)
     - ``CHECK LIBERTY FAIL: 8 figures at 4 ports of a mode and corner
       differ by more than 0.020 ns``

The Liberty check compared 2,952 figures, 240 more having no path on
either side. 1,880 agree within 5 ps, 1,036 within 10 ps and 28 within
20 ps, and eight miss, all at the slow corner:

.. code-block:: text

   func   slow  s_axis_tlast            3.0855    3.0605  -0.0250    0.6639     0.692  +0.0281  OUTSIDE
   func   slow  s_axis_tuser[11]         4.009     3.985  -0.0240    0.5224    0.5495  +0.0271  OUTSIDE
   shift  slow  s_axis_tlast           28.0525   28.0275  -0.0250    0.6639     0.692  +0.0281  OUTSIDE
   shift  slow  s_axis_tuser[11]        28.976    28.952  -0.0240    0.5224    0.5495  +0.0271  OUTSIDE

Four ports already had a buffer when the placement stage ran
buffer_ports, so they got none at the pin. Timing-driven global
placement had put a long-wire buffer on each (u_ingress/wire6987 for
s_axis_tlast, a sg13g2_buf_8 about 900 um from the pin, with 86 fF of
wire before it). The placement stage then held that net as it stood.
These are the four ports over 10 ps (s_axis_tlast 28.1 ps,
s_axis_tuser[11] 27.1, [10] 19.3 and [9] 14.2). Every other port is
within 10 ps, the host ports included, which read up to 15 ps in run 2.

5 Extra DRC rules
=================

The kit's extra DRC rules ran once on the release GDS, with
``signoff run signoff/ofdm_evm_extra_drc.toml --only drc -j 2`` from the
release clone (the configuration file was then outside the repository,
with the content committed since). It ran from 19:39 to 22:06 UTC, 8,791
seconds, beside the other runs of the release, and ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8791 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL ofdm_evm_extra_drc (not signed off): 1 passed; not run: lock, design, ...

With two threads the extra deck ran flat on one thread for most of that
time. A second run with 12 threads, started at 21:27 UTC to shorten it,
split the extra deck in six parts. It was stopped after the first run
passed, when five parts had ended with no marker and the sixth was still
running.

6 What failed or was not checked
================================

The Liberty check of the views fails at s_axis_tlast and s_axis_tuser[11]
(section 4). The fix is to move each port buffer that lies far from its
pin, or to remove the global-placement buffer on a port net before
buffer_ports. It is not in the release flow, and the release views model
these two inputs up to 28 ps pessimistic for setup and optimistic for
hold at the slow corner.

The flow-timing report of ``make signoff`` read the constraints before
the parasitics, so the port budgets' reference register differed from
sign-off's and hold at the port paths read 10 to 17 ps off (func fast
+0.018 against +0.0286 ns, shift slow +0.151 against +0.1355 ns). Commit
0479c39 reads the parasitics first, and a run of that script on this
build gave all six pairs equal to sign-off's to the rounding. The flow's stages read their constraints the same way,
so their hold repair at the port paths aims at a reference up to 17 ps
off sign-off's.

The first own check that ``make signoff`` runs through make again
(scan-shift) reran synthesis, since a nested make sees the platform's
DONT_USE_CELLS list twice and the synthesis stamp changed. The netlist
came out the same, as the floorplan stamp, unchanged since 17:35, shows,
and no later stage ran again.

The ECO's slew and load counts miss an SRAM output over its Liberty limit
(run record "Closure on the second database", section 9). The worst SRAM
output of this build carries 62.12 fF against 64.

The density rules were not run, as the flow inserts no fill.
