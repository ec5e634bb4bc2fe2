..
   ===========================================================================
   clock_power.rst
   Clock-network power and insertion delay: release 1.1 read, release 1.2
   ===========================================================================

=====================================
Clock-network power and latency
=====================================

1 What was run and read
=======================

The release 1.1 database (``6_final.odb`` of the clean build of commit
b537d17, the build that release 1.1 was signed off on) was read with the
tools below. Each was run on it directly, with the build's extracted
parasitics at slow and fast and the activity files that its idle-power
step had written.

- ``flow/clock_tree_report.tcl`` walks both clocks from the pin through
  buffers and clock gates and writes every cell with its level, type,
  place, fanout, wire and pin capacitance and clock arrival at slow and
  fast (midway between early and late, as the port budgets count). It
  then counts the hold cells on paths between the two clocks.
- ``flow/clock_wire_length.py`` gives the routed length of each clock net
  and the wire on each layer.
- ``flow/clock_tree_summary.py`` turns both into the tables of section 2,
  and with ``--roles`` names the role and place of each tree cell.
- ``flow/clock_power_report.tcl`` runs ``tests/idle_power_report.tcl``
  unchanged (typical corner, extracted wires, the workload's sustained or
  idle window) and sums the power of the tree cells by role and place.

``make clock-tree-report`` runs the first three on a build's final
database. The summary stops with an error on a dump without its end mark
and on a line it cannot read; both were seen once, on a truncated copy of
the release 1.1 dump and on one with a corrupted level field. The release 1.1 figures below come from those tools as
committed with this file; the clock report figures are those of
``make clock-report`` in the release 1.1 record.

2 The release 1.1 tree
======================

2.1 Cells
---------

The tree builder made the trees below. A leaf buffer drives registers or
macros. A delay buffer is one that the builder added to balance a branch
against a slower one. A dummy load is a cell that the builder hung on a
clock net to even out the load of its branches; it drives nothing.

.. list-table::
   :header-rows: 1

   * - Role
     - clk
     - aclk
   * - inner buffers
     - 283 sg13g2_buf_16, 20 sg13g2_buf_8
     - 12 sg13g2_buf_16, 6 sg13g2_buf_8
   * - leaf buffers
     - 545 sg13g2_buf_16, 85 sg13g2_buf_8
     - 16 sg13g2_buf_16, 16 sg13g2_buf_8
   * - delay buffers
     - 58 sg13g2_buf_8
     - 2 sg13g2_buf_8
   * - clock gates
     - 19 sg13g2_slgcp_1
     - 1 sg13g2_slgcp_1
   * - dummy loads
     - 208 (32 buf_16, 22 buf_8, 3 buf_1, 151 inverters)
     - 15 (1 buf_1, 14 inverters)
   * - registers and macros
     - 4,058 registers, 14 SRAMs
     - 176 registers

The builder used sg13g2_buf_16 for every level it chose freely, with a
buffer at least every 100 um (``CTS_BUF_DISTANCE``).

2.2 Levels and wire
-------------------

clk reaches its registers through 13 to 23 cells. The trunk from the pin
to the clock gates has five levels and reaches the gates at 0.94 to
1.02 ns at slow; delay buffers then hold some gates back, up to 2.27 ns
(g_mem_hist_l0_c0). Below each unit gate, the builder made a binary
H-tree over the gate's registers: g_lane0's 683 registers span
1,059 x 574 um and sit seven cells below the gate, each level 0.11 to
0.14 ns. The levels hold the wire below (clk, routed):

.. list-table::
   :header-rows: 1

   * - Levels
     - Cells
     - Routed wire (um)
     - Wire capacitance (fF, slow)
   * - 1 to 5
     - 17
     - 5,280
     - 828.6
   * - 6 to 11
     - 124
     - 15,532
     - 2,333.6
   * - 12 to 13 (mostly leaf nets of the gated branches)
     - 434
     - 52,215
     - 8,665.4
   * - 14 to 22
     - 435
     - 52,989
     - 9,159.4

Of the 131,894 um of routed wire on clock nets, 38,503 um lie on Metal2 and
61,465 um on Metal3, against 21,616 um on Metal4 and 10,310 um on Metal5.
The platform's resistance is 2.5 ohm/um on Metal2 and 1.5 on Metal3,
against 0.63 and 0.68 on Metal4 and Metal5.

2.3 Branches
------------

Arrival at slow, ns, from ``make clock-tree-report`` on the release 1.1
database. The free branch is the 171 registers that no clock gate stops
(u_ingress and the core reset synchronizer), spread from x = 77 to
1,467 um and from y = 514 to 1,493 um.

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Gate input
     - Registers min / mean / max
     - Levels
   * - g_lane0, g_lane1
     - 683, 683
     - 1.021, 0.935
     - 1.945 / 2.093 / 2.124, 2.085 / 2.239 / 2.267
     - 13 to 16
   * - g_estimator, g_pass
     - 567, 519
     - 1.119, 0.998
     - 1.914 / 2.034 / 2.050, 1.931 / 2.055 / 2.149
     - 13 to 14
   * - g_record
     - 375
     - 0.938
     - 2.050 / 2.204 / 2.345
     - 14 to 15
   * - g_tracker
     - 225
     - 1.550
     - 2.270 / 2.405 / 2.421
     - 16 to 17
   * - g_est0, g_est1
     - 199, 199
     - 1.256, 1.384
     - 2.050 / 2.065 / 2.085, 2.096 / 2.108 / 2.121
     - 14
   * - g_raster0, g_raster1
     - 194, 194
     - 1.344, 1.788
     - 2.216 / 2.227 / 2.256, 2.489 / 2.496 / 2.504
     - 17 to 20
   * - g_access
     - 49
     - 1.683
     - 2.298 / 2.303 / 2.309
     - 17
   * - free branch
     - 171
     - pin
     - 2.475 / 2.503 / 2.540
     - 23
   * - SRAM gates (8)
     - 14 SRAMs
     - 1.699 to 2.267
     - 2.117 to 2.656
     - 15 to 21

The 58 delay buffers of clk stand in chains ahead of the slow-to-fill
branches: 11 ahead of the free branch (1.25 ns of its 2.50), and 47 ahead
of the SRAM gates, g_raster0, g_raster1, g_tracker and g_access.

2.4 Power
---------

Typical corner, extracted wires, release 1.1's workload windows, by
``flow/clock_power_report.tcl`` (mW). The two windows' totals are those of
the idle-power record (15.2236 and 3.5705 mW of tree, with 0.0768 and
0.0357 mW of gates).

.. list-table::
   :header-rows: 1

   * - Cells
     - Sustained
     - Idle
   * - clk leaf buffers below the gates (598)
     - 7.3106
     - 0.0009
   * - clk inner buffers below the gates (243)
     - 3.9525
     - 0.0004
   * - clk dummy loads (208)
     - 0.3959
     - 0.0047
   * - clk free branch: delay, inner and leaf buffers (91)
     - 2.1995
     - 2.1995
   * - clk trunk: delay buffers (47) and inner buffers (12)
     - 0.9958
     - 0.9958
   * - clk gates (19)
     - 0.0759
     - 0.0348
   * - aclk tree and gate
     - 0.3043
     - 0.3043
   * - sum of the listed cells
     - 15.2344
     - 3.5403

3 Why clk took 2.18 ns
======================

- **Buffers every 100 um.** With ``CTS_BUF_DISTANCE`` of 100 um, a branch
  gets a buffer for every 100 um of wire, and each buffer costs 0.10 to
  0.14 ns at slow. The wire alone is cheap by comparison: a millimetre of
  Metal3 has an RC delay of about 0.14 ns (1.5 kohm, 183 fF), and of
  Metal4 about 0.05 ns. The buffers, not the wire, made the delay.
- **Binary H-trees below the gates.** Each gated branch is an H-tree of
  its own, split in two at each level until a region holds eight leaf
  clusters. The big branches span a millimetre (g_lane1 from x = 82 to
  1,499 um) and took seven or eight levels below the gate, 1.0 to 1.2 ns.
- **Balance to the slowest branch.** The builder holds every branch back
  to the slowest one: the free branch (171 registers over 1.4 mm, 23
  levels deep), g_raster1 and the SRAM gates of the far corners. 58 delay
  buffers on clk, 1.2 ns of them ahead of the free branch alone.
- **Trunk wire on the lower layers.** 76% of the clock wire lies on
  Metal2 and Metal3, at two to four times the resistance of Metal4 and
  Metal5, since nothing steered the trunk upward.

Why the network drew 15.3 mW sustained and 3.57 mW idle:

- sg13g2_buf_16 at 545 of the 630 leaf buffers, where eight register
  clock pins and a 60 um cluster need far less drive: the leaf buffers
  below the gates drew 7.3 mW.
- 223 dummy loads that switch at the clock rate and drive nothing
  (0.40 mW sustained).
- The free branch: 171 registers spread over 1.4 mm take a die-wide tree
  of 91 cells, which never stops. It drew 2.20 of the 3.57 mW idle.
- Delay buffers: 0.75 mW, at every clock edge, idle or not.

The clk to aclk skew (registers' means 2.177 against 0.900 ns at slow,
0.996 against 0.379 at fast) costs no hold cell: on the release 1.1
database, no hold cell lies on a path between the two clocks, and the
155 aclk-to-clk endpoints hold by +0.078 ns at fast, the 404 clk-to-aclk
ones by +0.723 ns (``flow/clock_tree_report.tcl``). All of its 1,185
hold cells serve paths within one clock.

4 Runs at the tree stage and at global route
============================================

Each candidate was judged on the release 1.1 placement (the placement
stage is unchanged, and the release 1.2 build's ``3_3_place.odb`` is the
same file byte for byte as the one these runs read). Each ran the tree
stage (``flow/cts.tcl`` of commit 59bf88b with the options below added to
``clock_tree_synthesis``), then the clock report with placement
estimates, ``flow/clock_power_estimate.tcl`` (typical corner, every clock
net at its clock's rate, every gate open: an upper bound of the sustained
tree power, for comparing trees only), and some ran global routing. The
estimate script was committed after these runs with the same commands.
Runs marked RC45 estimate clock wires with the mean of Metal4 and Metal5,
as release 1.2 does, so their tree-stage figures are not comparable with
the others.

.. list-table::
   :header-rows: 1

   * - Run
     - Options
     - Tree stage: clk mean / spread at slow (ns)
     - Tree estimate (mW)
     - Global route: clk mean / spread (ns), setup / hold (ns)
   * - release 1.1
     - buffers 100 um apart, buf_16
     - 2.645 / 0.579
     - 25.29
     - 2.473 / 0.614, -0.071 / +0.062
   * - e1
     - no dummy loads
     - 2.665 / 0.579
     - 24.07
     - not run
   * - e3, e5
     - e1 with 2 or 3 sink clustering levels
     - same as e1
     - same as e1
     - not run
   * - e2
     - e1, buffers buf_4 or buf_8 (the builder took buf_8)
     - 2.794 / 0.513
     - 15.79
     - not run
   * - e4
     - e3, 200 um apart
     - 2.248 / 0.669
     - 20.36
     - not run
   * - e6
     - e2, 200 um apart
     - 2.302 / 0.689
     - 14.21
     - not run
   * - e7
     - e1, 300 um apart
     - 2.268 / 0.666
     - 20.15
     - not run
   * - e8
     - e2, 300 um apart
     - 2.252 / 0.715
     - 13.88
     - clock on Metal2 to Metal5: 2.203 / 0.872, -0.064 / +0.081;
       inner nets on Metal4 and Metal5: 1.865 / 0.657, -0.119 / +0.080
   * - e10, e11
     - e8 with delay-buffer derate 0.5, or with level balancing
     - same as e8
     - same as e8
     - not run
   * - e9
     - e7, buf_16 inner levels and buf_8 leaves
     - 2.236 / 0.642
     - 15.78
     - not run
   * - e12
     - e8, RC45
     - 1.824 / 0.783
     - 13.89
     - inner nets on Metal4 and Metal5: 1.901 / 0.693, -0.192 / +0.066
   * - e13
     - e9, RC45
     - 1.715 / 0.538
     - 15.72
     - inner nets on Metal4 and Metal5: 1.798 / 0.436, -0.058 / +0.077

The estimated worst clock-pin slew at typical was 289.6 ps for the buf_8
trees (e8, e12) and 263.8 ps for e9 and e13, at u_record/symbols[14],
which a leaf-level branch buffer of g_record drives from 500 um away; the
estimate uses the platform's mean wire values. Sign-off's limit is 150 ps
on extracted wires, where release 1.1 read 127.3 ps. Release 1.1's tree
stage, run again from its commit on the same placement (it gave the same
repair messages as the release 1.1 build: 772 hold endpoints, "100 hold
buffers"), reads 265.7 ps there and a tree estimate of 25.288 mW.

What the runs show:

- Dummy loads cost 5% of the tree estimate and no latency: they go.
- Sink clustering levels, the delay-buffer derate and level balancing
  changed nothing in this version of the tree builder.
- Buffer distance is what set the latency: 200 or 300 um took 0.4 ns off
  the mean at the tree stage.
- sg13g2_buf_8 trees draw 38 to 45% less than the buf_16 ones, for a few
  tens of ps. buf_16 on the inner levels with buf_8 leaves (e9) keeps most
  of the saving and gives the lower spread.
- The inner nets on Metal4 and Metal5 took 0.34 ns off the mean at global
  route (e8). The tree builder balances with its own wire model, so with
  the upper layers for routing it must also estimate them (e12 and e13):
  balanced against the platform's mean wire, e8's branches came apart
  when routed upward (spread 0.657).
- e13 met the mean and spread targets at global route, with setup within
  0.06 ns, and held 606 hold cells after global route, where release 1.1
  held 1,115 after routing (cells named hold<number>, counted in each
  database; repair_timing's own messages, which the release 1.1 record
  gave, had said 100 at the tree stage and 87 at global route, and count
  less than the cells it leaves).

5 Fixes in release 1.2
======================

Commit 6e9ef60 put e13 into the flow:

- ``CTS_BUF_DISTANCE`` 300 um, ``CTS_TREE_BUF`` sg13g2_buf_16,
  ``CTS_SINK_BUF`` sg13g2_buf_8, and no dummy loads.
- ``CLOCK_ROUTING_LAYERS`` Metal4-Metal5 for the tree's inner nets in
  global routing, detailed routing and the ECO. Global routing keeps the
  leaf nets on the signal layers, as the guides of e8's global route
  showed (leaf nets: 14,616 guides, 354 of them on Metal4 and Metal5).
- ``flow/rc.tcl`` estimates clock wires with the mean resistance and
  capacitance of those layers, scaled per corner as before.
- The tree stage and global routing read their constraints after the
  parasitics estimate, as sign-off and the ECO do (a listed weakness of
  release 1.1).

Commit d312a10 then moved the registers that the builder had hung far
from their leaf buffer or on an inner level of their tree (section 6.3),
after the spread of the first build came out at 0.608 ns. Commit 6bee666
added a second hold round after the ECO, since the ECO's clock-pin buffer
at coef_even A_CLK had left hold at +0.026 ns at fast in the release
build (run record "Release 1.2 build and run", section 4).

Not done, with the reason:

- **Balancing aclk to clk.** Release 1.1 had no hold cell on a path
  between the clocks (section 3), so a delay chain on aclk would save no
  hold cell and would add cells that switch at every aclk edge. The
  release 1.2 figures are in section 6.
- **Gating the free branch.** The 171 ingress and reset registers run in
  armed idle; a gate for them is an RTL change, and the power targets
  were met without it.
- **Clock gates at their registers' centroid.** The gates already stood
  within 25 to 121 um of their registers' centroid, except g_pass
  (289 um) and g_record (221 um); the branches' latency came from their
  spread, not from the gate's place.
- **A non-default rule on the trunk, and matching the global-route
  estimate to extraction.** Not tried: the targets were met without them.

6 Release 1.2 against release 1.1
=================================

6.1 Targets
-----------

Each figure below was measured with release 1.1's method on both
databases: the release 1.1 build (commit b537d17) and the release 1.2
build (made from a clean clone of commit d312a10 by ``make signoff`` and
carried on from its second hold round at commit 6bee666; run record
"Release 1.2 build and run", section 4). The first build of release 1.2
(commit 6e9ef60) is given beside them.

- Clock and idle power: ``tests/idle_power.sh`` of commit 8e11d71
  (typical corner, extracted wires, the workload's sustained and idle
  windows), inside the release build's ``make signoff``. Its filter of
  the dumps (section 6.4) gives release 1.1's figures as in its own
  record, to the last digit.
- Insertion delay: ``make clock-report`` inside each build's ``make
  signoff``, extracted wires scaled to maximum RC at slow and minimum RC at
  fast.
- Workload power: sign-off's power check, in the release run of each
  release (release 1.2: record "Release 1.2 build and run").
- Hold cells: repair_timing's messages in each stage's log, as the
  release 1.1 record gave them, and the cells named hold<number> in each
  stage's database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - First build of 1.2 (6e9ef60)
     - Release 1.2
     - Target
     - Met
   * - clock network, sustained (tree and gates, typical)
     - 15.30 mW (15.2236 + 0.0768)
     - 9.79 mW (9.6960 + 0.0979)
     - 9.74 mW (9.6387 + 0.0983), 36% less
     - at most 12.2 mW
     - yes
   * - standard cells, idle
     - 4.81 mW (4.8096)
     - 3.41 mW (3.4141)
     - 3.37 mW (3.3654), 30% less
     - at most 3.85 mW
     - yes
   * - idle ratio
     - 10.74%
     - 8.74%
     - 8.63%
     - at most 15%
     - yes
   * - clk insertion delay at slow, mean
     - 2.177 ns
     - 1.692 ns
     - 1.704 ns
     - at most 1.8 ns
     - yes
   * - clk insertion delay at slow, spread among registers
     - 0.752 ns (1.914 to 2.666)
     - 0.608 ns (1.440 to 2.048)
     - 0.400 ns (1.546 to 1.946)
     - at most 0.5 ns
     - yes (section 6.3)
   * - clk and aclk mean arrival, slow
     - 2.177 and 0.900 ns (1.277 apart)
     - 1.692 and 0.759 ns (0.933 apart)
     - 1.704 and 0.759 ns (0.945 apart)
     - reported
     - not balanced (section 5)
   * - clk and aclk mean arrival, fast
     - 0.996 and 0.379 ns (0.617 apart)
     - 0.741 and 0.321 ns (0.420 apart)
     - 0.746 and 0.321 ns (0.425 apart)
     - reported
     -
   * - hold cells on paths between clk and aclk; worst such hold slack
     - 0 of 1,185; +0.078 ns (aclk to clk, fast)
     - 0 of 641; +0.068 ns (aclk to clk, fast)
     - 0 of 648; +0.068 ns (aclk to clk, fast)
     - reported
     -
   * - workload power (sign-off's figure)
     - 70.06 mW (clock 15.14 mW)
     - 64.30 mW (clock 9.64 mW)
     - 64.25 mW (clock 9.59 mW)
     - reported
     -
   * - hold buffers, repair messages (tree + global route + ECO, and the
       hold round of release 1.2)
     - 100 + 87 + 35
     - 566 + 16 + 13
     - 556 + 17 + 34 + 13
     - reported
     -
   * - hold cells in the databases (after tree, global route, ECO, and
       the hold round of release 1.2)
     - 1,028, 1,115, 1,185
     - 566, 601, 641
     - 556, 601, 635, 648
     - reported
     -

Release 1.1's count after the tree stage comes from that stage run again
from its commit on the same placement (section 4); its other counts are
from the release 1.1 build's databases.

6.2 The release 1.2 tree
------------------------

``make clock-tree-report``'s tools on the release 1.2 database (run by
hand in the release build's clone) give, for clk: 19 clock gates, 36
delay buffers (sg13g2_buf_8), 189 inner buffers (124 sg13g2_buf_16 and
65 sg13g2_buf_8) and 609 leaf buffers (64 sg13g2_buf_16 and 545
sg13g2_buf_8), with the registers at levels 7 to 15 and 116,480 um of
routed clk wire; for aclk: 1 gate, 2 delay buffers, 7 inner and 32 leaf
buffers, all sg13g2_buf_8, and 4,144 um of wire. Of all clock wire
(122,075 um), 26,423 um lie on Metal2, 34,816 on Metal3, 28,699 on Metal4
and 32,137 on Metal5: 50% on the two upper layers. The gated branches'
register means run from 1.602 ns (g_raster0) to 1.922 ns (g_raster1) at
slow, and the free branch's 171 registers from 1.740 to 1.798 ns. The
database holds 648 hold cells, none on a path between clk and aclk; the
155 aclk-to-clk endpoints hold by +0.068 ns at fast, the 404
clk-to-aclk ones by +0.568 ns. The power of each part of the tree was
read on the first build only (below); the release build's whole tree
and gates are in section 6.1.

``make clock-tree-report``'s tools on the first build's database
(commit 6e9ef60) gave:

.. list-table::
   :header-rows: 1

   * - Role
     - clk
     - aclk
   * - inner buffers
     - 111 sg13g2_buf_16, 57 sg13g2_buf_8
     - 7 sg13g2_buf_8
   * - leaf buffers
     - 77 sg13g2_buf_16, 553 sg13g2_buf_8
     - 32 sg13g2_buf_8
   * - delay buffers
     - 36 sg13g2_buf_8
     - 2 sg13g2_buf_8
   * - clock gates
     - 19
     - 1
   * - dummy loads
     - none
     - none

The clk registers sit 7 to 16 cells from the pin (13 to 23 in release
1.1). The routed wire on clock nets is 123,836 um, of which 27,558 um
lie on Metal2, 38,094 on Metal3, 27,766 on Metal4 and 30,418 on Metal5:
47% on the two upper layers, against 24% in release 1.1. The big gated
branches' registers now have means of 1.59 to 1.74 ns (g_lane0, g_lane1, g_estimator,
g_pass, g_record), where release 1.1's had 2.03 to 2.24.

Power by role (typical corner, extracted wires, each release's own
workload windows, ``flow/clock_power_report.tcl``, mW):

.. list-table::
   :header-rows: 1

   * - Cells
     - Release 1.2 sustained
     - Release 1.2 idle
     - Release 1.1 sustained
     - Release 1.1 idle
   * - clk leaf buffers below the gates
     - 5.3681 (597)
     - 0.0005
     - 7.3106 (598)
     - 0.0009
   * - clk inner buffers below the gates
     - 2.1475 (136)
     - 0.0002
     - 3.9525 (243)
     - 0.0004
   * - clk dummy loads
     - none
     - none
     - 0.3959 (208)
     - 0.0047
   * - clk free branch
     - 1.3069 (65)
     - 1.3069
     - 2.1995 (91)
     - 2.1995
   * - clk trunk: delay and inner buffers
     - 0.6290 (28 and 8)
     - 0.6290
     - 0.9958 (47 and 12)
     - 0.9958
   * - clk gates
     - 0.0969
     - 0.0348
     - 0.0759
     - 0.0348
   * - aclk tree and gate
     - 0.1776
     - 0.1776
     - 0.3043
     - 0.3043
   * - sum of the listed cells
     - 9.7260
     - 2.1490
     - 15.2344
     - 3.5403

The free branch still draws most of the idle tree (1.31 of 2.15 mW);
its 171 registers run in armed idle, and only an RTL gate would stop it.

6.3 The spread, and the sinks that the builder misplaced
--------------------------------------------------------

In the first build of release 1.2 (commit 6e9ef60, built on 21 December)
the spread at slow was 0.608 ns: 1.440 ns at g_record's first registers
and 2.048 ns at u_ingress/beat_pilot. Without that one register the
latest was g_raster1's at 1.934 ns and the spread 0.494 ns. At global
route the same tree read 1.551 to 1.987 ns (0.436 ns).

u_ingress/beat_pilot sat 670 um from the leaf buffer of its cluster,
clkbuf_5_11__f_clk_regs (an sg13g2_buf_8, at the free branch's H-tree
leaf level, driving a net of 173 fF). Its clock edge came out 0.192 ns at
slow, over the ECO's bound of 0.18 ns, and the ECO put an sg13g2_buf_8
beside its clock pin, which added a stage of about 0.17 ns to that
register alone. With the release 1.1 tree, whose leaf buffers were
sg13g2_buf_16, no register pin came out above the bound.

The tree stage's database of a second clean build of commit 8e11d71
(the same flow; its stages up to global route equal the first build's
figures) was then read with scratch scripts (leaf nets with their
drivers, loads and distances; the clock arrival and edge at every clk
register at global route), which are not committed. They showed two
kinds of misplaced sinks:

- **Far sinks.** Five of the free branch's 32 leaf nets
  (clknet_5_8, 5_9, 5_10, 5_11 and 5_30 __leaf_clk_regs) reached
  registers 243 to 670 um from their driver, while other leaves of the
  same tree and depth stood near them with room under the fanout limit:
  beat_pilot was 27 um from the driver of clknet_5_12__leaf_clk_regs,
  which had 6 loads. The same held for u_ingress/beat_last_pilot
  (614 um) and lane_valid[1] (626 um), and for some of u_estimate_rmw0's
  registers on g_est0's tree (206 to 272 um).
- **Inner sinks.** 23 registers hung on nets that also drive the next
  level's buffers (u_lane0's on clknet_4_*_0_clk_lane0, u_lane1's,
  u_estimator's, u_record/symbols[14] on clknet_3_2_0_clk_record), so
  they get the clock one buffer before the rest of their branch. At
  global route the earliest clk registers (1.62 to 1.67 ns by the
  scratch script, which reads each pin's arrival property and runs about
  0.08 ns above the clock report) were all of this kind.

Commit d312a10 adds a step to the tree stage, after the builder and its
fanout split. A tree there is every net below one clock gate or the
clock pin, through buffers only; a leaf net is one that drives only
flops (a clock gate drives a clock net and is not one). Each register
more than ``CTS_FAR_SINK`` (200 um) from its leaf driver moves to the
nearest leaf net of the same tree and depth with fewer than eight loads,
if that driver is at most half as far; each register on a net that also
drives buffers moves to the nearest leaf net of its tree at the tree's
usual leaf depth with fewer than eight loads, within 200 um. The
register keeps its clock and its gate; only its leaf buffer changes. A
first version that counted clock gates as registers moved g_access's
gate onto a leaf of the free branch; it was stopped at the tree stage
and mended before any further run.

The step was judged on the placement of the second build of commit
8e11d71, with the tree stage and global routing run on 3 threads (the
build's own stages ran on 12) and the clock report on global-route
estimates:

.. list-table::
   :header-rows: 1

   * - At global route
     - Flow of 8e11d71
     - Far sinks only
     - Far and inner sinks (commit d312a10)
   * - registers moved
     - none
     - 18 far
     - 17 far, 23 inner
   * - clk at slow: min / mean / max, spread (ns)
     - 1.551 / 1.798 / 1.987, 0.436
     - 1.545 / 1.796 / 1.989, 0.444
     - 1.604 / 1.791 / 1.989, 0.385
   * - slowest register clock edge at slow (ns)
     - 0.155 (u_ingress/beat_pilot)
     - 0.153 (u_record/symbols[14])
     - 0.097 (u_ingress/beat_pair[6])
   * - setup / hold worst slack (ns), setup TNS
     - -0.058 / +0.078, -0.194
     - -0.044 / +0.077, -0.224
     - -0.066 / +0.080, -0.213

The far-sink move alone took the slow edges off the ingress registers
but left the spread, whose low end the inner sinks set; with both, the
spread fell by 0.05 ns at global route and no register clock edge came
near the ECO's bound. The release build is of commit d312a10:
the tree stage moved the same 17 far and 23 inner registers as the
trial, and global route read the trial's figures (setup -0.066, hold
+0.080, TNS -0.213 ns). The ECO found no register clock pin over its
bound; it buffered the clock pin of one SRAM, coef_even's A_CLK
(0.203 ns, driven by a clock gate across the macro's width), which the
clock report does not count among the registers. On the final database,
with extracted wires (``make clock-report``), clk reaches its registers
at slow from 1.546 to 1.946 ns, a spread of 0.400 ns (0.608 in the
first build, 0.752 in release 1.1), with a mean of 1.704 ns; at fast
from 0.667 to 0.831 ns (0.164 ns). The target of 0.5 ns is met with
0.1 ns to spare.

6.4 The idle-power dumps
------------------------

The idle-power step of the release 1.2 ``make signoff`` failed with no
figure: OpenSTA's read_vcd stopped with ``stoll`` on the dumps of both
windows. Cutting the idle window's dump down showed the cause: the real
variables (time_a, time_b) of the SRAM models' behavioural cores, and the
bench's 84-bit source_beat. Neither is a pin of the block, and read_vcd
annotates pins only. Commit 8e11d71 leaves real variables and vectors
wider than 64 bits out of the dumps, and lists them (18 in each window).
The windows, the typical corner and the extracted wires are unchanged.
On release 1.1's database the filtered method gives 44.7999 and
4.8096 mW of standard-cell power and 10.74%, as its own record does.
Why release 1.1's dumps read without the filter was not found.
