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

The deck reports only items at or above a rule's limit. The margin of
the worst net below 200 was measured later on a clean build of the same
design (section 8).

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

7 Clean make signoff at the final commits
==========================================

A clean clone of commit dd11960 (release 1.5's design, flow and views;
later commits change documents and own checks only), with build/ a link
to an empty folder under /var/cache, ran ``make signoff NUM_CORES=12``
from 17:42 to 19:51 UTC on 23 December, alongside CI for its first ten
minutes, and exited 0. It rebuilt every stage from synthesis. Its
sign-off run ended:

.. code-block:: text

   SIGNOFF PASS ofdm_evm: 30 passed; not applicable: lock, frozen, levels, faults

The lock check had nothing to compare in that folder. The rebuilt check
found the built LEF, Liberty models and SDCs equal to the committed
views, and the figures equal the release run's: setup +0.119 ns at slow,
hold +0.045 ns at fast, 64.051 mW, 2.6296e6 um of wire, 54,937
synthesized cells; the GDS has the release's size,
73,152,582 bytes. Every own check passed:

.. code-block:: text

   XCHECK PASS: 1 cycles with a record, none unknown
   SCAN SHIFT PASS
   idle to sustained standard-cell power: 8.96% (limit 15%)
   CLOCK clk  slow registers   4127  insertion min 1.597 mean 1.715 max 1.935  spread 0.338
   PASS every port-path register within 0.5 ns of its clock's mean
   FLOWTIMING func slow setup 0.119 0.000 hold 0.201 0.000
   FLOWTIMING func fast setup 3.017 0.000 hold 0.045 0.000
   FLOWTIMING shift fast setup 18.851 0.000 hold 0.055 0.000
   CLEARARCS func slow verdict MET (0 of 8 judged figures negative)
   CHECK LEF PASS: outline and every pin of build/flow/views/ofdm_evm.lef agree with build/flow/6_final.gds
   CHECK LIBERTY PASS: every port's setup and hold slack within 0.020 ns of the block's, both modes, three corners
   ANTENNAGDS deck ran in 1062 s on 12 threads
   ANTENNAGDS rules 31 items 0
   ANTENNAGDS PASS

CI (``HOME=/tmp/emptyhome bash .ci/run``) passed on another clean clone
of dd11960 in 581 s.

Commit 1052b7b adds the antenna margin reading and its cases to ``make
signoff`` and changes no stage input. ``git pull`` to 1052b7b in the
same clone and ``make signoff NUM_CORES=12`` ran from 20:04 to 21:08 UTC,
reran no stage, and exited 0: SIGNOFF PASS with 30 passed as before, the
same own-check lines as above, then

.. code-block:: text

   ANTENNACASES PASS: 4 runs
   ANTENNAGDS deck ran in 950 s on 12 threads
   ANTENNAGDS rules 31 items 0
   ANTENNAGDS PASS
   ANTENNAGDS deck ran in 886 s on 12 threads
   ANTENNAGDS MARGIN worst Ant.b_Metal4 ratio 198.0 of limit 200 (99.0%)

The margin run repeats the one of section 8 item for item (2,191).

8 Antenna margin
================

``tests/antenna_gds.sh`` with the deck's ratio limits halved (scale 0.5,
the reading of ``make antenna-gds-margin``) ran on the GDS of section 7
on 3 threads in 1,097 s. It listed 2,191 items between half the limit
and the limit, on Metal2 and above, none at or above the real limit:

.. code-block:: text

   ANTENNAGDS margin Ant.b_Metal1 every ratio below 100 of limit 200
   ANTENNAGDS margin Ant.b_Metal2 worst ratio 188.9 of limit 200 (94.4%)
   ANTENNAGDS margin Ant.b_Metal3 worst ratio 188.9 of limit 200 (94.4%)
   ANTENNAGDS margin Ant.b_Metal4 worst ratio 198.0 of limit 200 (99.0%)
   ANTENNAGDS margin Ant.d_Via1 every ratio below 10 of limit 20
   ANTENNAGDS MARGIN worst Ant.b_Metal4 ratio 198.0 of limit 200 (99.0%)

Every via rule and every Ant.e and Ant.f rule stayed below half its
limit, and Ant.a and Ant.c had no item above half. Of the 482 gates
listed on TopMetal2 (the cumulative ratio up to the top), 27 read 180 or
more. The worst, 198.0, are two gates at (1227.5, 1191.3) in the logic
area, not at an SRAM, whose Metal4 wire (ratio 196.2) joins them
before any driver or diode does; the next are 195.1 and 192.7, also
mostly Metal4. The flow repairs antennas with a 30% ratio margin at global
route and, after detailed routing, only where check_antennas reads a
violation, so routed ratios can end just below the limit.

9 Density rules
===============

``signoff run signoff/ofdm_evm_density.toml --only drc -j 3 --out
build/signoff_density``, the main rules with the kit's density rules,
ran on the GDS of section 7 from 18:55 to 19:16 UTC (1,248 s) and failed
on density alone, as the block has no fill: the main rules passed, and
the kit's density table read as follows (the SRAMs are black boxes, so
their own metal is not counted).

==========  =======  ===========
Layer       Density  Limits
==========  =======  ===========
Activ       37.80%   35% to 55%
GatPoly     23.73%   at least 15%
Metal1      37.79%   35% to 60%
Metal2      17.36%   35% to 60%
Metal3      20.32%   35% to 60%
Metal4      17.39%   35% to 60%
Metal5      10.37%   35% to 60%
TopMetal1    5.76%   25% to 70%
TopMetal2    0.00%   25% to 70%
==========  =======  ===========

It failed the global minimum of Metal2 to Metal5 (M2.j to M5.j),
TopMetal1 (TM1.c) and TopMetal2 (TM2.c), and the 25% minimum in 13 to
15 windows of 800 x 800 um on each of Metal2 to Metal5 (M2Fil.h to
M5Fil.h). Activ, GatPoly and Metal1 passed. The chip's fill must bring
these layers up over the block (integration datasheet, section 7.2).

10 Not run
==========

CI was not run on the commits of this release before they landed. It
passed later on clean clones of dd11960 (581 s, section 7) and of
203c2bc, the commit that records sections 7 to 9 (``HOME=/tmp/emptyhome
bash .ci/run``, 507 s).
