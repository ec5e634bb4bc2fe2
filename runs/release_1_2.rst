..
   ===========================================================================
   release_1_2.rst
   Release 1.2 build and sign-off run
   ===========================================================================

==========================
Release 1.2 build and run
==========================

1 What changed since release 1.1
================================

Release 1.2 recovers clock-network power in the layout and shortens the
clock's insertion delay. The RTL, the bench and its cases, the
constraints, the pins, the outline and the sign-off configuration are
unchanged. The flow changed at the clock tree, for the reasons that the
run record "Clock-network power and latency" gives:

- Commit 6e9ef60: the tree builder places inner buffers 300 um apart
  (100 before), uses sg13g2_buf_16 on the inner levels and sg13g2_buf_8
  at the leaf clusters (sg13g2_buf_16 everywhere before), and adds no
  dummy loads (223 before). The tree's inner nets route on Metal4 and
  Metal5 (``CLOCK_ROUTING_LAYERS``) in global routing, detailed routing
  and the ECO; leaf nets keep the signal layers. The estimates of every
  stage take those layers' resistance and capacitance for clock wires.
  The tree stage and global routing read their constraints after the
  parasitics estimate, as sign-off and the ECO do.
- Commit d312a10: after the builder, the tree stage moves each register
  that hangs more than 200 um from its leaf buffer to a nearer leaf of
  the same tree and depth, and each register on an inner level of its
  tree to a leaf at the tree's usual depth (17 and 23 registers in the
  release build).
- Commits 8c8de55 and 6bee666: after the ECO, a second hold round
  (flow/eco_hold.tcl, stage 5_4_hold) repairs hold again against the
  routed wires wherever it is below the ECO's margin of 0.04 ns.

Commits 2d176da and ff93bb8 added the tree-reading tools (``make
clock-tree-report``); commit 02c9b32 changed the insertion delay in the
Liberty headers, and commit 8e11d71 filtered the idle-power dumps
(section 3). None of these is an input of a flow stage before the views.

2 What was run
==============

Release 1.2 was built from a clean clone three times. The first build,
of commit 6e9ef60, is described in section 3, with a second build of
commit 8e11d71 that was stopped in detailed routing; the first build's
spread miss led to commit d312a10, whose build, carried on from a second
hold round at commit 6bee666, is the release (section 4).

3 The first build (commit 6e9ef60)
==================================

The first build ran ``make signoff NUM_CORES=12`` from a clean clone of
commit 6e9ef60 from 07:23:42 UTC on 21 December, on a machine with 15
threads. From 07:24 to 07:49 a second flow ran beside it by mistake (a
make target called on the release 1.1 build folder, which reran that
folder's stages up to detailed routing with the new scripts before it
was stopped). Its stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - placement (4 port buffers moved to their pins)
     - 07:37:28
     -
     -
   * - clock tree (566 hold cells)
     - 07:39:37
     - +0.065
     - +0.080
   * - global route (601 hold cells, 69 diodes)
     - 07:45:48
     - -0.058
     - +0.078
   * - detailed route (0 violations)
     - 08:16:14
     - +0.103
     - -0.054
   * - ECO (641 hold cells, 1 clock-pin and 3 SRAM-output buffers,
       15 diodes)
     - 09:16:59
     - +0.100
     - +0.036
   * - views
     - 09:33:06
     -
     -

The detailed-route figures are those of the ECO's extraction before
repair. Hold cells are the cells named hold<number> in each stage's
database; repair_timing's messages gave 566, 16 and 13 at the tree,
global-route and ECO stages.

``make signoff``'s sign-off run ended ``SIGNOFF FAIL`` on two checks only:
rebuilt, since commit 6e9ef60 still held the views of release 1.1, and
record, on the power (64.298 against 70.119 mW) and cell area that the
new tree moves by more than 2%. With the build's views committed (c17c688)
and a tool fix (ff93bb8), ``signoff run --record`` from 09:34 to 10:47
UTC ended ``SIGNOFF PASS ofdm_evm: 30 passed; not applicable: frozen,
levels, faults, record`` and wrote the record that commit f97c4f3 holds.

Two own checks failed inside that ``make signoff`` and were mended:

- **Liberty views.** The check missed on every host port (s_axil_*, irq)
  at slow (up to 45.6 ps) and typical (25.6 ps), all in the same sense,
  while fast read within 11.1 ps. The check sets each model's clock pin
  back by the insertion delay of the model's header, which was the mean
  arrival at the registers, while the constraints count the port budgets
  from the register nearest the mean. aclk's registers now fall in two
  groups, the 103 ungated ones at 0.677 to 0.715 ns and the 73 behind
  g_regs at 0.848 to 0.864 ns at slow, with none near the mean of
  0.759 ns; the nearest is 45 ps from it. In release 1.1 they lay within
  54 ps of each other. Commit 02c9b32 writes the reference register's
  arrival into the header instead, which is what the port budgets count
  from and what the chip's tree must allow for. With the views rebuilt
  (8e11d71) the check passed, worst 8.9 ps (s_axis_tuser[10], slow).
- **Idle power.** OpenSTA's read_vcd stopped with ``stoll`` on both
  windows' dumps. Cutting the idle dump showed that the values of the
  real variables time_a and time_b of the SRAM models' behavioural cores
  stop it: the header alone and the first 109,000 value lines read, and
  the same 109,250 lines read without those real values but not with
  them. Commit 8e11d71 leaves real variables and vectors wider than 64
  bits out of the dumps (18 in each window, none a pin of the block). On
  release 1.1's database the filtered script gave 44.7999 and 4.8096 mW
  and 10.74%, the figures of release 1.1's own record. Why the release
  1.1 dumps, with the same real variables and values, read unfiltered was
  not found.

The other own checks passed: four-state reset, scan shift (eight chains
of 528 to 530 flops), clock report, flow timing (equal to sign-off's in
all six mode and corner pairs) and LEF against GDS.

The spread of the clk registers' insertion delay was 0.608 ns at slow,
against the release's 0.5 ns target: the ECO had buffered the clock pin
of u_ingress/beat_pilot, whose leaf buffer drove it from 670 um away
(run record "Clock-network power and latency", section 6.3).

A release run of that build at commit 8e11d71 had passed every check up
to lvs when the machine it ran on stopped; it left no verdict, and its
output was lost with the machine. On a new machine a second clean build
of commit 8e11d71 (12 threads, from 11:53:55 UTC on 21 December) gave
the first build's figures at the tree stage and at global route; it was
stopped in detailed routing once the tree-stage fix of commit d312a10
had been judged on its placement.

4 The release build (commit d312a10)
====================================

The release was built once from a clean clone of commit d312a10, with
build/ a link to an empty folder, by ``make signoff NUM_CORES=12`` on a
machine with 15 threads, from 12:59:27 UTC on 21 December. CI ran beside
it from 13:01 to 13:20 on 3 threads. The stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - synthesis
     - 13:04:07
     -
     -
   * - floorplan, scan flops, power grid, global placement, scan chains
     - 13:11:14
     -
     -
   * - placement (4 port buffers moved to their pins)
     - 13:14:27
     -
     -
   * - clock tree (17 far and 23 inner registers moved; 556 hold cells)
     - 13:16:32
     - +0.065
     - +0.080
   * - global route (601 hold cells, 71 diodes)
     - 13:23:16
     - -0.066
     - +0.080
   * - detailed route (0 violations)
     - 14:01:16
     - +0.147
     - -0.043
   * - ECO (635 hold cells, 1 clock-pin buffer at coef_even A_CLK and 1
       SRAM-output buffer, 16 diodes)
     - 14:54:45
     - +0.063
     - +0.026
   * - final, GDS, views (stopped, see below)
     - 15:04
     -
     -
   * - second hold round, commit 6bee666 (648 hold cells)
     - 15:43:46
     - +0.063
     - +0.051
   * - final, GDS
     - 15:46:54
     -
     -
   * - views
     - 15:51:57
     -
     -

The detailed-route figures are those of the ECO's extraction before
repair; the others are each stage's own report (global route on its
estimate, the ECO and the hold round on their extraction after the
repair). Hold cells are the cells named hold<number> in each stage's
database; repair_timing's messages gave 556, 17, 34 and 13 at the tree,
global-route, ECO and hold-round stages. Release 1.1's databases hold
1,028 after the tree stage (run again from its commit on the same
placement), 1,115 after routing and 1,185 at the end, where its messages
had said 100, 87 and 35.

The ECO found one clock pin slower than its bound of 0.18 ns at slow:
coef_even's A_CLK, at 0.203 ns, which a clock gate drives across the
macro's width. It put an sg13g2_buf_8 beside that pin, as it is built to
do for a memory's clock pin. No register clock pin came near the bound;
the one of the first build, u_ingress/beat_pilot, now hangs on a leaf
27 um away. The later clock arrival at coef_even left its data inputs
short of hold after routing: the ECO's extraction after repair read
+0.026 ns at fast (coef_even A_DIN[11], with A_DIN[12] and [15] below
+0.030), below release 1.1's +0.029 and the ECO's own repair margin of
0.04 ns.

``make signoff`` was stopped at 15:04, in the view step, and commit
8c8de55 added flow/eco_hold.tcl, a second hold round on the ECO's
routed database (stage 5_4_hold, ahead of the final stage). Its first run
stopped at once with EST-0104 at the repair, since removing the fillers
left the estimator with stale nets; commit 6bee666 reads the parasitics
again first. ``make signoff NUM_CORES=12`` at commit 6bee666, in the same
clone and build folder, then ran the hold round and the stages after it
from 15:14; every earlier stage's stamp was unchanged, so none of them
ran again. The hold round found 15 endpoints below its margin of
0.05 ns, added 13 hold cells, rerouted 26 nets (0 violations, 0 antenna
violations) and left hold at +0.0506 ns at fast and setup at +0.0633 ns
at slow. A clean build of commit 6bee666 was not run. None of the inputs of
the stages up to the ECO changed between d312a10 and 6bee666, so such a
build would rerun them as the clean build of d312a10 did, if the flow
repeats at 12 threads as the two builds of commit 8e11d71 did up to
global route.

5 Sign-off in the build
=======================

After the views, ``make signoff`` started its sign-off run (``signoff
run signoff/ofdm_evm.toml -j 12``) at 15:51. It was stopped at 15:57,
before any verdict, once commit 0d7c1ac held the build's views: its
rebuilt check would have failed at commit 6bee666, which still held the
views of the first build, and the release run of section 6 reads the same
build with those views committed. ``make signoff`` then went on to its
own checks, and the four-state reset check passed.

At 15:57 a ``make clock-tree-report`` called from another clone of the
project linked to the same build folder (at a different path, so that
its synthesis stamp differed) rewrote that stamp and started the flow's
synthesis clean-up, and the next own check of ``make signoff`` (scan
shift) then saw the stamp changed and started it too. Both were stopped
within a minute, before any synthesis ran. No file of the flow's stages
or views changed: 1_synth.v and every database, parasitics file, GDS and
view kept their dates and content, and the synthesis intermediates of
the flow scripts' own folder were still there. The stamp file held its
original content again (written by the build's own clone, and checked
against the content that the clone computes), and its date was set back
before 1_synth.v's, so that no stage reruns. The release run of section 6
does not call make, and read the build throughout.

The remaining own checks were then run by hand in the build's clone,
with make told not to remake the final database, parasitics, GDS and
views (``make -o build/flow/6_final.odb -o ... TARGET NUM_CORES=2``), in
the order of ``make signoff``: section 8 gives their results.

6 Release run
=============

Commit 0d7c1ac adds the build's views (the LEF is unchanged from release
1.1; the Liberty models and constraints views changed). From a clone of
that commit linked to the same build folder, ``signoff run
signoff/ofdm_evm.toml --release -j 12 --out ...`` ran from 15:57:09 to
16:35:47 UTC and ended:

.. code-block:: text

   SIGNOFF PASS ofdm_evm: 31 passed; not applicable: frozen, levels, faults

Its record check compared every figure with runs/signoff.csv as the first
build's record run had written it (commit f97c4f3), and each lay within
2%: power 64.255 against 64.297 mW, cell area 835,760 against
835,475 um2, wire 2,617,645 against 2,620,056 um, setup 0.063 against
0.100 ns and hold 0.051 against 0.036 ns (within 0.167 ns, 2% of the
period). Commit 0d7c1ac is tagged v1.2. The documents at that commit are
drafts, which commit 6bee666 took in by mistake with its flow change; the
commit that adds this record completes them. No document is an input of
the flow or of sign-off's checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - First build of 1.2 (6e9ef60)
     - Release 1.1
   * - setup WNS, func, slow / typical / fast (ns)
     - +0.0633 / +2.1951 / +3.0490
     - +0.0999 / +2.226 / +3.043
     - +0.0538 / +2.1593 / +2.6974
   * - hold WNS, func, slow / typical / fast (ns)
     - +0.1026 / +0.0800 / +0.0506
     - +0.0607 / +0.0626 / +0.0362
     - +0.0570 / +0.0685 / +0.0291
   * - setup WNS, shift, slow / typical / fast (ns)
     - +4.8729 / +6.2110 / +6.9718
     - +4.854 / \- / \-
     - +4.4438 / +5.9718 / +6.7981
   * - hold WNS, shift, slow / typical / fast (ns)
     - +0.1743 / +0.1181 / +0.0682
     - \- / \- / +0.063
     - +0.0572 / +0.0703 / +0.0291
   * - worst setup path (func, slow)
     - coef_even A_DOUT[21] to u_lane0/word[21]
     - u_lane0/host_rvalid to u_host_access/response_data[26]
     - coef_odd A_DOUT[18] to u_lane1/word[18]
   * - worst hold path (func, fast)
     - u_estimate_rmw0/written_data[10] to est_even B_DIN[11]
     - u_estimate_rmw1/l10_first to est_odd B_DIN[12]
     - s_axis_tuser[8] to u_ingress/beat_pair[8]
   * - worst slew, load, fanout (slow)
     - 0.515 of 0.595 ns, 57.35 of 64 fF, 8 of 8
     - 0.539 of 0.595 ns, 57.45 of 64 fF, 8 of 8
     - 0.484 of 0.595 ns, 56.57 of 64 fF, 8 of 8
   * - clock slew (typical), port skew (clk, slow), clk latency (slow)
     - 52.9 ps, 0.158 ns, 1.704 ns
     - 109.3 ps, 0.356 ns, 1.692 ns
     - 127.3 ps, 0.363 ns, 2.177 ns
   * - IR drop, VDD and VSS
     - 0.089% (1.07 mV) and 0.080% (0.95 mV)
     - 0.098% (1.17 mV) and 0.080% (0.96 mV)
     - 0.103% (1.24 mV) and 0.089% (1.07 mV)
   * - power (workload, typical)
     - 64.25 mW, SRAMs 25.20 mW, clock 9.59 mW
     - 64.30 mW, SRAMs 25.20 mW, clock 9.64 mW
     - 70.06 mW, SRAMs 25.21 mW, clock 15.14 mW
   * - placed cells, utilization, wire
     - 62,092, 57.1%, 2,617,645 um
     - 62,091, 57.1%, 2,620,056 um
     - 63,037, 58.0%, 2,652,064 um
   * - die area (goal at most 3,408,200 um2)
     - 3,408,169 um2
     - 3,408,169 um2
     - 3,408,169 um2
   * - throughput (goal at least 240)
     - 240.01 Mbins/s
     - 240.01 Mbins/s
     - 240.01 Mbins/s
   * - drc, lvs (seconds)
     - 0 violations (1,614 s), clean (1,460 s)
     - 0 violations, clean
     - 0 violations, clean

The clock slew fell from 109.3 to 52.9 ps because no register clock pin
hangs far from its leaf any more; the worst, u_ingress/pilot_count[2],
is an ordinary leaf load.

7 Record run
============

A record run on the release build, ``signoff run signoff/ofdm_evm.toml
--record -j 3 --out ...`` from a third clone at commit 0d7c1ac linked to
the same build folder, ran from 16:15 to 17:48 UTC beside the release
run and ended:

.. code-block:: text

   SIGNOFF PASS ofdm_evm: 30 passed; not applicable: frozen, levels, faults, record

It rewrote runs/signoff.csv with the release build's figures, and the
commit that adds this paragraph holds that file: power 64.2547 mW (the
first build's record had 64.2975), cell area 835,760 um2, wire
2.61765e+06 um, setup 0.063276 and hold 0.050639 ns; the other figures
are unchanged. The release run at commit 0d7c1ac had compared against the
first build's record (commit f97c4f3), every figure within 2%.

8 Own checks
============

The own checks of ``make signoff`` ran by hand on the release build in
its clone (section 5), from 16:04 to about 16:34 UTC (the four-state
reset check had also passed inside ``make signoff`` at 15:57):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state reset (``make xcheck``)
     - ``XCHECK PASS: 1 cycles with a record, none unknown``
   * - scan shift (``make scan-shift``)
     - ``SCAN SHIFT PASS``, eight chains of 528 to 530 flops (529, 529,
       529, 529, 528, 530, 530, 529), 0 bits wrong
   * - clock arrival (``make clock-report``)
     - ``PASS every port-path register within 0.5 ns of its clock's
       mean``; clk 1.546 to 1.946 ns at slow, mean 1.704, spread 0.400
   * - idle power (``make idle-power``)
     - ``IDLE POWER PASS``, 8.63% (standard cells 3.3654 of 39.0036 mW,
       typical corner; clock tree 9.6387 and gates 0.0983 mW sustained)
   * - flow timing (``make flow-timing``)
     - setup and hold equal to sign-off's to the rounding in all six
       mode and corner pairs
   * - LEF against GDS (``make check-lef``)
     - ``CHECK LEF PASS``
   * - Liberty against the block (``make check-liberty``)
     - ``CHECK LIBERTY PASS``, worst difference 9.4 ps
       (s_axis_tuser[10], slow); 2,684 of 2,952 figures within 5 ps,
       the other 268 (all at the stream ports, at slow) within 10 ps

The clock report of the release build:

.. code-block:: text

   CLOCK clk  slow registers   4058  insertion min 1.546 mean 1.704 max 1.946  spread 0.400
   CLOCK clk  fast registers   4058  insertion min 0.667 mean 0.746 max 0.831  spread 0.164
   CLOCK aclk slow registers    176  insertion min 0.676 mean 0.759 max 0.864  spread 0.188
   CLOCK aclk fast registers    176  insertion min 0.285 mean 0.321 max 0.365  spread 0.080

The flow-timing report:

.. code-block:: text

   FLOWTIMING func slow setup 0.063 0.000 hold 0.103 0.000
   FLOWTIMING func typ setup 2.195 0.000 hold 0.080 0.000
   FLOWTIMING func fast setup 3.049 0.000 hold 0.051 0.000
   FLOWTIMING shift slow setup 4.873 0.000 hold 0.174 0.000
   FLOWTIMING shift typ setup 6.211 0.000 hold 0.118 0.000
   FLOWTIMING shift fast setup 6.972 0.000 hold 0.068 0.000

The Liberty check:

.. code-block:: text

   mode   corner compared  worst diff  port                 outside
   func   slow       266     +0.0094  s_axis_tuser[10]     0
   func   fast       266     +0.0022  scan_out[7]          0
   func   typ        266     +0.0024  s_axis_tlast         0
   shift  slow       266     +0.0094  s_axis_tuser[10]     0
   shift  fast       266     +0.0022  scan_out[7]          0
   shift  typ        266     +0.0024  s_axis_tlast         0

``make clock-tree-report``'s tools, run by hand on the same database,
gave the tree of the run record "Clock-network power and latency",
section 6.2.

9 Not run
=========

The kit's extra DRC rules (signoff/ofdm_evm_extra_drc.toml, ``--only
drc``), which passed on release 1.1's GDS in 8,595 s, were started on the
release 1.2 GDS at 16:36 UTC with 2 jobs, after the release run; the run
had not ended when this record was written. A clean build of commit
6bee666 was not run (section 4).
