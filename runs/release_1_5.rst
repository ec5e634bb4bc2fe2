..
   ===========================================================================
   release_1_5.rst
   Release 1.5 build and sign-off run
   ===========================================================================

==========================
Release 1.5 build and run
==========================

1 What changed since release 1.4
================================

Release 1.4's layout broke the kit's antenna rule at SRAM inputs, counted
with the macros' own wire and gates, which check_antennas does not see:
it judges a macro pin by its LEF values alone. A clean build of commit
a47557f, whose RTL, flow and GDS equal release 1.4's (the GDS has the
same size, 72,143,576 bytes), ran through ``tests/antenna_gds.sh``: the
kit's KLayout antenna deck, made stricter at run time so that a diode or
driver protects a gate only from the layer whose connectivity first
joins it. On 3 threads it took 1,110 s and gave 20 items, four on each
of Ant.b_Metal3 to Ant.b_TopMetal2, on two nets:

.. code-block:: text

   ANTENNAGDS item Ant.b_Metal3 at (1926.69, 1128.38) to (1926.82, 1129.37) ratio 228.6 (sum_m1_m3; layers m1 0.9 m2 92.6 m3 135.1 v1 0.4 v2 0.2 v3 0.2)
   ANTENNAGDS item Ant.b_Metal3 at (354.29, 1332.41) to (354.42, 1333.40) ratio 214.5 (sum_m1_m3; layers m1 0.9 m2 138.0 m3 75.6 v1 0.4 v2 0.2 v3 0.2)
   ANTENNAGDS rules 31 items 20
   ANTENNAGDS FAIL: 20 antenna items

Both places are gates inside SRAMs: the first inside hist_l1_c0, whose
ratio 228.6 on Metal3 is the one reported for that macro's A_ADDR[7]
(net hist_l1_c0/net17988), the second inside est_odd. The limit is 200.
The SRAM's own wire is much of it: the 2P macro's LEF gives A_ADDR[7] a
maximum cumulative ratio of 82.4 by itself, 41% of the limit.

Release 1.5 gives each SRAM input, and each cell input that an SRAM
output drives, an sg13g2_antennanp of its own, beside the pin
(flow/pin_diodes.tcl, commit 2bc44ad). The diodes go in at the start of
global routing, with every other cell locked and the halo blockages
lifted, and stand fixed: 2,438 at first, median 16.6 um from their pin,
95% within 24.5 um, the farthest 38.1 um. The inner macros' halos come
back without the band of rows their diodes stand in. Each diode names
its pin in a property; after each repair the diodes follow their pins
onto new nets, a diode whose pin is gone is removed and a new pin gets
one, and the global route, both ECO rounds and the final stage stop on a
pin without its diode.

A first build with the diodes (5_1 onward from the clock-tree database
of the a47557f build) passed the strict check (837 s, no item), but
ended at -0.0068 ns of setup. The diode on coef_odd A_CLK and its wire
raised that net from 17.9 to 25.8 fF; the weak clock gate
(sg13g2_slgcp_1) then gave a 0.232 ns edge at slow, the ECO buffered the
pin, and the later clock left coef_odd's read path at -0.006 ns, since
the ECO decided on setup repair before inserting its buffers. The ECO
now reads setup again after its buffers and repairs where it is below
its 0.05 ns margin. Its first such run stopped with GRT-0703 in the
incremental global route after a buffer removal, so the ECO's setup
repair runs without buffer removal. It then resized four cells, and the
ECO ended at +0.120 ns.

2 The build
===========

The release build lies in the project's build folder. Its stages up to
the clock tree were made by ``make gds NUM_CORES=12`` at commit a47557f
from an empty build folder, at 06:00 to 06:08 UTC on 23 December; their
inputs are the same at commit 98b3eb9. Global routing and detailed
routing ran at 07:01 to 07:21 with the flow of commit 2bc44ad minus its
ECO change, which touches no earlier stage, and the ECO, hold round,
final stage and GDS at 08:23 to 08:42 with the flow of commit 2bc44ad;
``make views`` then wrote the views. Section 6 rebuilds every stage from
a clean clone.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - placement
     - 06:07:23
     - -0.016
     - -0.279
   * - clock tree (588 hold buffers)
     - 06:08:46
     - +0.056
     - +0.081
   * - global route (2,438 pin diodes, 25 hold buffers, 59 repair
       diodes, no overflow)
     - 07:05:00
     - -0.076
     - +0.081
   * - detailed route (0 violations, 8 check_antennas nets)
     - 07:21:56
     -
     -
   * - ECO (clock-pin buffers at coef_odd A_CLK and
       u_ingress/ref_valid, five SRAM-output buffers, four cells resized
       for setup, 9 diodes)
     - 08:30:24
     - +0.120
     - +0.003
   * - second hold round (1 hold buffer)
     - 08:40:09
     - +0.119
     - +0.045
   * - final, GDS
     - 08:42:10
     -
     -

Each figure is the stage's own report, with the flow's constraints. The
ECO's figures are those of its extraction after the repair (before it:
setup +0.057, hold +0.004 ns). The final database holds 2,437 pin
diodes (2,184 at SRAM inputs and 253 at gates that SRAM outputs drive)
and 68 repair diodes; release 1.4 held 74 repair diodes. The LEF is
unchanged from release 1.4; commit a90db92 adds the Liberty models and
mode SDCs of this build.

3 Sign-off
==========

The release run, ``signoff run signoff/ofdm_evm.toml --release -j 3``
at commit a90db92, read the build from 08:45:27 to 09:23:01 UTC and
ended:

.. code-block:: text

   SIGNOFF PASS ofdm_evm: 31 passed; not applicable: frozen, levels, faults

Its record check passed against runs/signoff.csv of release 1.3, so the
record was not renewed. Its antenna check (check_antennas) found 0 nets.
The table compares its figures with release 1.4's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.4
   * - setup WNS, func, slow / typical / fast (ns)
     - +0.1190 / +2.2337 / +3.0171
     - +0.1259 / +2.2126 / +3.0158
   * - hold WNS, func, slow / typical / fast (ns)
     - +0.2013 / +0.1030 / +0.0453
     - +0.2026 / +0.1057 / +0.0504
   * - setup WNS, shift, slow / typical / fast (ns)
     - +17.75 / +18.46 / +18.85
     - +17.74 / +18.45 / +18.85
   * - hold WNS, shift, slow / typical / fast (ns)
     - +0.2436 / +0.1306 / +0.0546
     - +0.2411 / +0.1358 / +0.0503
   * - worst setup path (func, slow)
     - coef_odd A_DOUT[16] to u_lane1/word[16]
     - est_odd A_DOUT[13] to u_coefficient_pass/estimate_odd[13]
   * - worst hold path (func, fast)
     - u_estimate_rmw1/l10_first to est_odd B_DIN[14]
     - u_lane1/phasor_c_copy[0] to the scan input of u_record/power1[4]
   * - m_axis_tdata output budget, func, slow (ns)
     - +1.291 (from u_record/read_pointer[0])
     - +1.285 (from u_record/read_pointer[0])
   * - recovery and removal, func (ns)
     - +0.667 (slow) and +0.403 (fast)
     - +0.708 (slow) and +0.396 (fast)
   * - clock: clk latency at slow, slew, port skew
     - 1.715 ns, 81.2 ps, 0.219 ns
     - 1.743 ns, 81.4 ps, 0.174 ns
   * - power, workload (mW): total, SRAM, clock
     - 64.05, 25.20, 8.94
     - 64.03, 25.20, 8.94
   * - IR drop, VDD / VSS
     - 0.88 / 0.93 mV
     - 0.85 / 0.95 mV
   * - wire (um), placed cells, utilization
     - 2,629,594, 64,913, 57.6%
     - 2,623,639, 62,470, 57.2%
   * - synthesized cells, logic cells, registers
     - 54,937, 51,683, 4,302
     - 54,937, 51,683, 4,302
   * - coverage lines / branches; mutants all / control
     - 98.4% / 98.2%; 93.3% / 100%
     - 98.4% / 98.2%; 93.3% / 100%

The placed cells include the 2,437 pin diodes. The mutant check's
survivors are release 1.4's, mutants 11 (host_access) and 27 (tracker).

4 Antenna rules on the GDS
==========================

``tests/antenna_gds.sh`` ran on the release GDS on 3 threads, beside the
views, from 08:42 UTC, and passed:

.. code-block:: text

   ANTENNAGDS deck ran in 789 s on 3 threads
   ANTENNAGDS rules 31 items 0
   ANTENNAGDS PASS

The deck reports only items at or above a rule's limit, so the margin
of the worst net below 200 is not measured.

5 Clean build and own checks
============================

A clean clone of commit a90db92, with build/ a link to an empty folder,
ran ``make signoff NUM_CORES=12`` from 08:45:16 UTC. Its 3_3_place to
6_final databases equal the release build's (cmp), its GDS differs only
in the dates of its records, and its views equal the committed ones. Its
sign-off run ended ``SIGNOFF PASS ofdm_evm: 31 passed``, the lock check
included. The own checks passed: four-state reset, scan shift (8 chains
of 537 to 538 flops), idle power 8.96%, clock arrival (clk at slow 1.597
/ 1.715 / 1.935 ns), flow timing equal to sign-off's in all six pairs
with every clear-arc group met (worst judged +1.302 ns at slow), LEF
against GDS and Liberty against the block. The antenna check on the GDS
failed: KLayout took its relative report path from the GDS's folder and
could not write it, and the reader failed on the missing report; make
ended with exit 2 at 10:26. With absolute paths (commit 5fa6fdd),
``make antenna-gds NUM_CORES=12`` in the same clone passed from 10:35 to
10:50 (31 rules, no item). No whole ``make signoff`` has passed at
5fa6fdd.

6 Extra DRC rules
=================

``signoff run signoff/ofdm_evm_extra_drc.toml --only drc -j 3 --out
build/signoff_extra_drc`` on the release GDS ran from 09:23:02 to
09:53:08 UTC and passed: 862 KLayout rules, no marker, density not
checked, the SRAMs black boxes.

7 Not run
=========

The density rules were not run, since the flow inserts no fill. CI was
not run on the commits of this release before they landed.
