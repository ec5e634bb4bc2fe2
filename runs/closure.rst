..
   ===========================================================================
   closure.rst
   Setup, hold and electrical closure of the second routed database
   ===========================================================================

==============================
Closure on the second database
==============================

1 What was run
==============

Sign-off run 1 failed setup by 0.366 ns at the slow corner and missed 13
slew, 10 capacitance and one clock fanout limit (run record "First routed
database, ECO and GDS"). The flow was changed at its causes and rebuilt
from synthesis in build/flow, with 8 threads, from the RTL of commit
e8f4404 and the flow of commit fe84ca8, with the ECO stage's parasitics
loaded as in commit 06fea00 (a first ECO attempt stopped with EST-0104
after the odb edit of a clock buffer, since the estimator held stale
nets). Sign-off run 2 read this database with every check but rebuilt,
whose views did not yet exist (build/signoff_run2, 47 minutes with 8
threads). It ended SIGNOFF FAIL with 27 checks passed, and two failed:

.. code-block:: text

   FAIL  electrical   11 of 20 items passed, 335 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst coef_odd/u_macro/A_DOUT[10] 65.06 fF (at most 64)
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_register_clock/X 16 (at most 8)
   FAIL  slack        39 of 40 items passed, 338 s
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row

Slack failed only because its pending row no longer matched a miss. The
flow was then changed again for the two electrical misses (sections 5
and 6), and run 3 was started from the clock-tree stage in build/flow3.

2 Flow timing against sign-off's corners
========================================

Sign-off times setup at the slow corner with maximum RC and hold at the
fast corner with minimum RC, from the flow's extraction rules with every
capacitance scaled by 1.12 and 0.88. The flow repaired against nominal
parasitics, so its last reading on the first database (+0.071 ns) was
0.437 ns better than sign-off's (-0.366 ns):

.. code-block:: text

     4  163.9130    2.4554    2.4163    6.3530 ^ u_host_access/_1086_/Y (sg13g2_o21ai_1)
                                        -0.3656   slack (VIOLATED)

Every stage from placement on now sets the platform's layer and wire
values for each corner with the same scales (flow/rc.tcl), and the ECO
and final stages extract each corner in a session of its own and scale
it alike (flow/extract.tcl). The flow's timing of the final database in
each signed-off mode and corner (`make flow-timing`) is compared with
sign-off's in section 8.

3 Setup
=======

Setup is met in both modes at every corner. The worst path at the slow
corner is now an SRAM read (coef_odd A_DOUT into a lane's word register,
6.87 ns from the macro's clock pin), and the host read path of run 1 is
off the list. The table below follows setup and hold through the stages
of run 2, each with the parasitics that the stage uses at sign-off's
corners.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Parasitics
   * - placement
     - +0.023
     - 0.000
     - -0.285 (repaired after the tree)
     - placement estimate
   * - clock tree
     - +0.055
     - 0.000
     - +0.080 (96 hold buffers)
     - placement estimate
   * - global route
     - -0.285
     - -5.059
     - -0.089 (79 hold buffers)
     - global-route estimate
   * - detailed route
     - +0.052
     - 0.000
     - -0.081
     - extraction, 1.12 and 0.88
   * - ECO
     - +0.053
     - 0.000
     - +0.041 (116 hold buffers)
     - extraction, 1.12 and 0.88
   * - sign-off run 2
     - +0.053
     - 0.000
     - +0.041
     - sign-off's extraction

The global-route estimate was 0.34 ns worse than the extraction. Its worst
path crossed clock branches whose wires the estimate lengthened (launch
arrival 2.797 ns, capture 2.127 ns), and the routed tree was closer. The
stage's repair (378 buffers, 560 resizes) therefore worked on paths that
routing then met, which costs area but did no harm.

4 Hold
======

Hold is met at every corner, +0.041 ns at the fast corner in both modes
(run 1: +0.017 ns). The ECO repairs hold against the fast corner's
extraction at 0.88 times nominal capacitance with a margin of 0.04 ns,
which sign-off then read unchanged.

5 Slew and capacitance
======================

The misses of run 1 were long nets with weak drivers. The cells' Liberty
limits (2.5 ns, 0.3 pF) let an o21ai_1 drive 164 fF with a 2.4 ns edge,
and no repair ran after routing. The flow constraints now set a 1.0 ns
transition and a 0.25 pF load limit, and repair_design keeps 20% below
every limit after placement, after the tree and at global route, where
cells can still move. The SRAM input pins keep their Liberty limit of
0.595 ns, which the margin brings to 0.476 ns in the flow.

The net u_coefficient_pass/coef_data[21] drove 357 fF in run 1. Its
register feeds the write multiplexers of both lanes, which sit at the pin
edges of coef_even (south face) and coef_odd (north face) on opposite
sides of the macro pair, so each bit spans about 1 mm wherever the
register is placed. The register lies beside the pair in both runs
(x 689 to 1,162 um, y 654 to 1,055 um at placement), and the net is now
buffered at placement. The host read select u_host_access/region fans
out to the read multiplexers beside every memory, across the whole die
(x 356 to 2,141 um), which the architecture fixes. It now gets buffers
of proper strength at placement rather than an o21ai_1 on the whole
wire.

The table below gives the electrical misses at sign-off.

.. list-table::
   :header-rows: 1

   * - Limit
     - Run 1
     - Run 2
   * - slew
     - 13 pins (coef_even A_DIN[18] 0.911 ns of 0.595)
     - none
   * - capacitance
     - 10 pins (coef_data[21] 357.5 fF of 300)
     - 1 pin (coef_odd A_DOUT[10] 65.06 fF of 64)
   * - fanout
     - 1 pin (clkbuf_0_register_clock, 16)
     - 1 pin (clkbuf_0_register_clock, 16)

In run 2 the ECO found the one SRAM output over its 64 fF limit and
buffered it to the limit, with no margin, and the buffer's routed wire
put it back over by 1.06 fF. The ECO now repairs slew and load with the
flow's 20% margin (commit 06fea00).

6 Clock tree
============

The tree builder hangs the 73 registers of register_clock (the host
registers' gated aclk) on 16 leaf buffers under one root buffer, whatever
the clustering settings, and run 2 kept that fanout of 16 (the tree
stage's log: "CTS fanout 16 on clknet_0_register_clock"). The tree stage
now splits any tree net over 8 loads by position among copies of its
driver on the same input net, before legalization and timing repair, and
stops if one remains (flow/cts.tcl). In run 3 it moved 8 of the 16 leaf
buffers to clkbuf_0_register_clock_split1.

Run 2's clocks check passed with a clock slew of 129.3 ps at typical
(limit 150), a port skew of 0.386 ns (run 1: 0.431) and a clk latency of
2.161 ns at slow. The project's clock report for both clocks at both
corners is in section 8.

7 Shift mode
============

The shift constraints gave paths between clk and aclk 50 ps of hold
uncertainty, while the integration notes allow 100 ps of skew between
the two pins in every mode. Shift now carries the same inter-clock
allowance as the functional mode (0.35 ns setup and 0.15 ns hold).

In run 2, shift mode met hold by +0.041 ns at the fast corner and +0.135
ns at the slow one, with the lockup latches (scan_lockup_*) among the
paths timed between the two clocks, and the scan shift simulation on the
final netlist passed on all eight chains (529 or 530 flops each).

8 Flow against sign-off
=======================

The table below sets the flow's own timing of run 2's final database
(`make flow-timing`, the scaled extraction of the final stage) beside
sign-off's, in ns.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flow setup
     - Sign-off setup
     - Flow hold
     - Sign-off hold
   * - func, slow
     - +0.053
     - +0.0534
     - +0.102
     - +0.1015
   * - func, typical
     - +2.170
     - +2.1701
     - +0.071
     - +0.0706
   * - func, fast
     - +2.709
     - +2.7091
     - +0.041
     - +0.0406
   * - shift, slow
     - +4.443
     - +4.4429
     - +0.135
     - +0.1352
   * - shift, typical
     - +5.971
     - +5.9705
     - +0.094
     - +0.0941
   * - shift, fast
     - +6.797
     - +6.7974
     - +0.041
     - +0.0406

The two agree to the rounding of the flow's figures, against a gap of
0.437 ns in run 1.

The project's clock report on the same database (`make clock-report`,
scaled extraction) gives the insertion delay from each clock pin to its
registers, in ns:

.. code-block:: text

   CLOCK clk  slow registers   4058  insertion min 1.905 mean 2.161 max 2.665  spread 0.760
   PORTREGS clk  slow count   122  worst offset +0.386  outside 0
   CLOCK clk  fast registers   4058  insertion min 0.879 mean 0.977 max 1.152  spread 0.274
   PORTREGS clk  fast count   122  worst offset +0.129  outside 0
   CLOCK aclk slow registers    176  insertion min 0.874 mean 0.905 max 0.946  spread 0.072
   CLOCK aclk fast registers    176  insertion min 0.367 mean 0.384 max 0.410  spread 0.043
   PASS every port-path register within 0.5 ns of its clock's mean

The other own checks on run 2's database passed: the scan shift
simulation (eight chains of 529 or 530 flops), the idle-power ratio
(10.71%, standard cells 4.81 of 44.85 mW at typical) and the four-state
reset check.

9 Run 3
=======

Run 3 rebuilt run 2's database from the clock-tree stage in build/flow3
with the flow of commit 06fea00 (tree split, ECO margin), on 8 threads up
to detailed routing. Its ECO stage was interrupted once during the first
antenna round. It was rerun whole from the routed database with the same
script on 6 threads, and the final stage and GDS followed with the
scripts of commit f288153. Sign-off read
the result for every layout, timing and deck check (build/signoff_run3,
with 4 threads), leaving out the function checks, whose RTL and bench
had not changed since run 2, and the rebuilt check. Its verdict line:

.. code-block:: text

   SIGNOFF FAIL ofdm_evm (not signed off): 20 passed; failed: electrical, goals; not run: lock, design, bench, ...

The goals check failed only because the bench, which measures the
throughput figure, was not in the run. The tree split closed the fanout
miss in every corner, so its pending row no longer matched a miss. One
capacitance miss remained:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst coef_odd/u_macro/A_DOUT[10] 64.99 fF (at most 64)

The ECO had printed no capacitance miss before or after its repair,
although the flow's own extraction of the same net read 65.0 fF (62.4 fF
of wire to the one flop it drives, 2.6 fF of pin). Both counts that the
ECO can use, sta::max_capacitance_violation_count and report_check_types
-violators, return nothing for an SRAM output over its Liberty limit,
while the plain report_check_types lists it as the worst pin. The ECO
therefore never ran its repair for this net. Even when run, repair_design
leaves it, because it can't size the macro and buffers by the net's
estimate, which misses the routed detour. A change to the ECO that reads
the worst pin of each check and puts a buffer just outside the macro
beside every SRAM output above 90% of its 64 fF limit was written and run
on run 3's final database, where it found four outputs (57.9 to 65.0 fF)
and placed four buffers. It has not been run through a whole build and
is not in the release flow (section 10).

Hold at the fast corner came out at +0.007 ns. The ECO repaired it to
+0.040 ns against the estimate of its new wires, and the rerouted nets
then took most of the margin. The table below gives the stage figures of
run 3 with the parasitics of each stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - clock tree
     - +0.055
     - +0.080
   * - global route
     - -0.067
     - +0.065
   * - ECO, before
     - +0.040
     - -0.072
   * - ECO, after
     - +0.046
     - +0.007
   * - sign-off run 3
     - +0.0460
     - +0.0073

The flow's timing of run 3's final database (flow-timing, run by its
script on build/flow3) against sign-off's, in ns, is given below.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flow setup
     - Sign-off setup
     - Flow hold
     - Sign-off hold
   * - func, slow
     - +0.046
     - +0.0460
     - +0.090
     - +0.0904
   * - func, typical
     - +2.158
     - +2.1581
     - +0.037
     - +0.0372
   * - func, fast
     - +2.697
     - +2.6973
     - +0.007
     - +0.0073
   * - shift, slow
     - +4.418
     - +4.4182
     - +0.123
     - +0.1226
   * - shift, typical
     - +5.958
     - +5.9585
     - +0.089
     - +0.0891
   * - shift, fast
     - +6.791
     - +6.7911
     - +0.030
     - +0.0343

The flow and sign-off agree within 5 ps in every pair. The other figures
of sign-off run 3 were close to run 2's: IR drop 0.10% (1.23 mV), power
70.09 mW, wire 2,653,357 um and utilization 58.0%.

10 Release build (run 4)
========================

Run 4 is the release build: the flow of commit 6d142fe from a clean clone,
on 12 threads, from synthesis to GDS and views (run record "Release 1.0
build and run"). It adds one fix to run 3's flow, for the Liberty check of
the views. The placement stage holds the net between each signal port and
its buffer (250 nets), so that no timing repair removes the buffer, and
releases them only around antenna repair, whose diodes odb can't join to
a held net (ODB-0373). The ECO stage is that of run 3, so its slew and
load counts are still those of section 9.

The table below follows setup and hold through the stages of run 4, each
with the parasitics that the stage uses at sign-off's corners.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - placement
     - +0.023
     - 0.000
     - -0.285
   * - clock tree
     - +0.055
     - 0.000
     - +0.080 (100 hold buffers)
   * - global route
     - -0.253
     - -4.104
     - -0.087 (80 hold buffers)
   * - ECO, before
     - +0.047
     - 0.000
     - -0.061
   * - ECO, after
     - +0.048
     - 0.000
     - +0.018 (111 hold buffers)
   * - sign-off
     - +0.0476
     - 0.000
     - +0.0286

Global routing read setup 0.30 ns worse than the extraction after
detailed routing, as in run 2. After antenna repair, whose 45 jumpers
and 76 diodes came after the stage's timing repair (+0.017 ns setup,
+0.080 ns hold), the stage's own report read the figures above.

The release run ended SIGNOFF PASS (run record "Release 1.0 build and
run", section 3). The table below gives each class of miss at sign-off
through the runs.

.. list-table::
   :header-rows: 1

   * - Class
     - Run 1
     - Run 2
     - Run 3
     - Run 4 (release)
   * - setup, slow, func
     - -0.366 ns
     - +0.053 ns
     - +0.046 ns
     - +0.048 ns
   * - hold, fast
     - +0.017 ns
     - +0.041 ns
     - +0.007 ns
     - +0.029 ns
   * - slew
     - 13 pins
     - none
     - none
     - none (worst 0.470 of 0.595 ns)
   * - capacitance
     - 10 pins
     - 1 pin (65.06 fF)
     - 1 pin (64.99 fF)
     - none (worst 62.12 of 64 fF)
   * - fanout
     - 1 pin (16)
     - 1 pin (16)
     - none
     - none (worst 8 of 8)
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
     - clean
   * - antennas
     - clean
     - clean
     - clean
     - clean

The worst SRAM output in run 4, coef_odd A_DOUT[10], carries 62.12 fF
against its 64 fF limit, 1.9 fF less than in run 3. Its net was not
touched by the ECO, so the miss of run 3 did not recur by the routing of
this database rather than by a repair. That margin is the listed weakness
of section 11.

The table below sets the flow's timing of the release database beside
sign-off's, in ns. The first flow column is the flow-timing step of
``make signoff``. The second is the same report with the parasitics read
before the constraints (commit 0479c39), run on the same build.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Sign-off setup
     - Flow setup
     - Sign-off hold
     - Flow hold
     - Flow hold, parasitics first
   * - func, slow
     - +0.0476
     - +0.048
     - +0.0847
     - +0.085
     - +0.085
   * - func, typical
     - +2.1588
     - +2.159
     - +0.0649
     - +0.065
     - +0.065
   * - func, fast
     - +2.6958
     - +2.696
     - +0.0286
     - +0.018
     - +0.029
   * - shift, slow
     - +4.3972
     - +4.397
     - +0.1355
     - +0.151
     - +0.135
   * - shift, typical
     - +5.9465
     - +5.947
     - +0.0845
     - +0.102
     - +0.084
   * - shift, fast
     - +6.7845
     - +6.784
     - +0.0286
     - +0.018
     - +0.029

Setup agreed to the rounding, but hold at the port paths (s_axis_tdata
into u_ingress/beat_data, the worst hold paths of this database) read 10
to 17 ps off. The constraints take the port budgets' reference register
from the clock arrivals at the time they are read, and the report read
them before the parasitics, so it took another register. With the
parasitics first, every pair equals sign-off's to the rounding. In run 3
the worst hold paths were inside the block, which is why the two agreed
there. The flow's stages read their constraints in the same order, so
the ECO's hold repair at the port paths aims at a reference up to 17 ps
off sign-off's. It read +0.018 ns at the fast corner where sign-off read
+0.0286 ns.


11 What failed or was not checked
=================================

Sign-off run 2 left out the rebuilt check, since the views were built
from its database only afterwards, so it is not a whole run. During run
2 the project's own make targets rebuilt part of build/flow when the
tree stage's script changed under them. The final database, its
parasitics and its GDS were not touched, and every figure of run 2 was
read from them, but build/flow's stamps for the tree and global-route
stages no longer match that database.

Sign-off run 3 left out the function checks and the rebuilt check, and
its goals check failed only for the missing bench figure. Its ECO stage
ran on 6 threads, while the stages before it ran on 8.

The ECO's slew and load counts miss an SRAM output over its Liberty
limit (section 9). The change that reads the worst pin instead and
buffers every SRAM output above 90% of its limit was run only on run 3's
final database, outside the flow, and is not in the release flow, since
it would change the release database. The release database passes with
1.9 fF to spare at the worst SRAM output.

The Liberty check of the views still fails on the release database, at
s_axis_tlast (28.1 ps) and s_axis_tuser[11] (27.1 ps) against 20 ps.
These ports already had a long-wire buffer from timing-driven global
placement when buffer_ports ran, so they got no buffer at the pin, and
the hold of section 10 kept the far buffer. The run record "Release 1.0
build and run", section 4, gives the figures.

The extra DRC rules, the idle-power ratio, the scan shift simulation,
the four-state check, the clock report and the checks of the views on
the release database are in the run record "Release 1.0 build and run".

Release 1.1 puts the ECO change above into the flow and moves far port
buffers to their pins in the placement stage. Its clean build passed
sign-off and every own check, the Liberty check included (run record
"Release 1.1 build and run").
