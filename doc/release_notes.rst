..
   ===========================================================================
   release_notes.rst
   ofdm_evm release notes
   ===========================================================================

========================
ofdm_evm release notes
========================

1 Design
========

ofdm_evm is the frequency-domain back end of a handheld vector signal
analyzer. It takes FFT bins from the adjacent FFT block, estimates the
channel from reference symbols, tracks the common phase from pilots, and
equalizes and slices two bins per cycle in two lanes. It accumulates
error power per subcarrier and per symbol, rasterizes the equalized
points into constellation histograms and sends one record per data
symbol. The host controls it and reads its memories over AXI4-Lite.

The block is one flat hard macro in IHP SG13G2 with eight SRAM macros,
running at 120 MHz on its core clock and 60 MHz on its host clock. Its
function is given in the design specification, its ports and registers
in the interface datasheet, and what chip integration must do in the
integration datasheet.

2 Release 1.5
=============

2.1 Contents
------------

Release 1.5 is tag v1.5, the commit that records it. Its build lies in the
project's build folder: the stages up to the clock tree from a clean
build of commit a47557f, whose inputs to them are unchanged, and global
routing onwards with the flow of commit 2bc44ad. Commit a90db92 adds its
views, and a clean clone of commit a90db92 rebuilt every stage (section
2.3). The release holds the RTL and its testbench, the constraints of
both modes, the flow and sign-off configuration, and the hand-off views,
which are listed in the integration datasheet, section 8. The run record
"Release 1.5 build and run" gives the build and runs in full.

2.2 Changes from release 1.4
----------------------------

Release 1.4's GDS broke the kit's antenna rule at two SRAM inputs when
the macros' own wire and gates are counted, which check_antennas does
not do: hist_l1_c0 A_ADDR[7] read 228.6 on Metal3 and above, and an
input of est_odd 214.5, against 200. Release 1.5 gives each SRAM input
and each cell input that an SRAM output drives an antenna diode of its
own beside the pin, 2,437 in all, which follow their pins through every
later repair. The ECO reads setup again after its clock-pin buffers and
repairs it there, without buffer removal. ``make antenna-gds`` runs the
kit's antenna deck on the whole GDS in a strict form, where a diode or
driver protects a gate only from the layer that joins it, and ``make
signoff`` includes it. The RTL, the outline, the pins, the LEF and the
sign-off configuration are unchanged.

For chip integration: the Liberty models have new arcs and insertion
delays (integration datasheet, section 3.2), and the LEF is the same.

2.3 Sign-off
------------

``signoff run signoff/ofdm_evm.toml --release -j 3`` at commit a90db92
read the release build from 08:45:27 to 09:23:01 UTC on 23 December and
ended:

.. code-block:: text

   SIGNOFF PASS ofdm_evm: 31 passed; not applicable: frozen, levels, faults

Its record check passed against the record of release 1.3, which was
not renewed. The kit's antenna rules on the whole GDS, in strict form
(``make antenna-gds``), ran on the release GDS and gave no item.

A clean clone of commit a90db92 then ran ``make signoff NUM_CORES=12``
from an empty build folder: its sign-off run ended SIGNOFF PASS (31
passed, lock included), its databases equal the release build's, and
every own check passed but the antenna check on the GDS, which failed
since KLayout could not write a report at a relative path (made absolute
in commit 5fa6fdd). A clean clone of commit dd11960, whose design, flow
and views are the release's, then rebuilt every stage with ``make
signoff NUM_CORES=12``, which passed as a whole: SIGNOFF PASS (30
passed; the lock had nothing to compare there), the release's figures,
the committed views rebuilt equal, and every own check passed. At
commit 1052b7b, which adds the antenna margin reading and its test
cases, ``make signoff`` in the same clone passed as a whole again. CI
passed on clean clones of dd11960 and 203c2bc. The run record "Release 1.5 build
and run", sections 7 to 9, gives these runs, the antenna margin and the
density rules.

2.4 Figures
-----------

The release's figures are given below against those of release 1.4.

==============================  ==================================  ====================  ====================
Target                          Required                            Release 1.5           Release 1.4
==============================  ==================================  ====================  ====================
Core clock, setup at slow       120 MHz (8.333 ns)                  +0.119 ns             +0.126 ns
Hold, every corner and mode     no negative slack                   +0.045 ns (fast)      +0.050 ns (fast)
Host clock                      60 MHz (16.666 ns)                  met                   met
Scan shift                      25 MHz, eight chains                +17.75 ns setup       +17.74 ns setup
Reset clear arcs                no negative slack                   met                   met
Throughput                      240 Mbins/s                         240.01 Mbins/s        240.01 Mbins/s
Coefficient pass                TREADY low at most 1,100 cycles     1,050 cycles          1,050 cycles
Outline                         die at most 3,408,200 um2           3,408,169 um2         3,408,169 um2
Routing                         Metal1 to Metal5, no overflow       0 violations          0 violations
Electrical limits               Liberty's and the kit's             no miss               no miss
Static IR drop                  3% per rail                         0.077% (0.93 mV)      0.079% (0.95 mV)
Workload power                  no limit                            64.05 mW              64.03 mW
Idle power                      at most 15% of sustained            8.96%                 8.98%
DRC, LVS, antennas              clean                               clean                 clean
Antennas on the GDS, strict     no item                             no item               20 items, 2 nets
==============================  ==================================  ====================  ====================

The release 1.4 antenna figure is that of a clean build of commit
a47557f, whose GDS equals release 1.4's in size; it was not run on
release 1.4 itself. The clock-power targets of release 1.2 stay met:
the clock network draws 9.09 mW in the workload (at most 12.2), the idle
standard cells 3.47 mW (at most 3.85), and clk reaches its registers
1.715 ns after the pin at slow (at most 1.8), with a spread of
0.338 ns (at most 0.5). repair_timing's messages gave 588, 25, 0
and 1 hold buffers at the tree, global-route, ECO and hold-round stages,
and the final database holds 655 hold cells (release 1.4: 649).

2.5 Listed weaknesses
---------------------

* The strict antenna check is the project's own script; the sign-off
  command's antenna check judges each SRAM pin by its LEF values. Read
  at half its limits, the deck puts the worst gate at 198.0 against 200,
  on a Metal4 wire in the logic area, and 27 gates at 180 or more.
* The diode on coef_odd's clock pin slows the edge of its clock gate,
  the kit's only size, so the ECO buffers that pin and the memory's read
  path loses about 0.1 ns of clock; setup at slow is +0.119 ns.
* At the inner SRAMs the pin diodes stand in the macro's halo, whose
  band of rows they take is open to later legalization.
* Mutants 11 and 27 survive sign-off's mutant check (section 3.5).
* The listed weaknesses of release 1.4 stand: the clear-arc paths into
  the synchronizer's own domain, the test-mode reset of the record
  FIFO's read pointer, and the bench's sink check around a core reset,
  with those of releases 1.3 and 1.2 that section 3.5 names.
* The release run leaves out the kit's extra DRC rules. They ran on
  their own on the release 1.5 GDS (signoff/ofdm_evm_extra_drc.toml)
  and passed, with 862 rules and no marker.

The block has no metal fill, and fill is left to the chip. The kit's
density rules, run on their own on the GDS of the clean build of commit
dd11960, fail on Metal2 to Metal5 (10.4 to 20.3% against 35%) and on
TopMetal1 and TopMetal2 (5.8% and 0% against 25%); Activ, GatPoly and
Metal1 pass.

2.6 Open items
--------------

Nothing is open at sign-off or in the project's own checks.

3 Release 1.4
=============

3.1 Contents
------------

Release 1.4 is commit cad32f9 (tag v1.4). Its build was made by ``make
views`` at commit 78e5212 from an empty build folder, and commit 6b2e6d6
adds its views. Commit cad32f9 removes the pending list, which is
empty. The release holds the RTL and its testbench, the constraints of
both modes, the flow and sign-off configuration, and the hand-off views,
which are listed in the integration datasheet, section 8. The run record
"Release 1.4 build and run" gives the build and runs in full.

3.2 Changes from release 1.3
----------------------------

The record FIFO's entries have no reset, and its read pointer is
cleared synchronously, with the record's clock running during a core
reset. The core reset therefore reaches m_axis_tdata only at a clock
edge, and release 1.3's one own-check miss, the clear arcs to
m_axis_tdata, is gone (specification, section 5.2). The flow's
constraints lose the false path that covered those arcs. The bench's
core_reset run checks the records after a core reset with the FIFO part
read, and with records waiting; both steps fail on a read pointer that
the reset does not clear. m_axis_tdata, read only while m_axis_tvalid
is high, has no defined value after a core reset until the next record
(interface datasheet, section 3.7). The outline, the pin regions and the
sign-off configuration are unchanged.

For chip integration: the pin positions moved within their edge regions
(integration datasheet, section 2.2), and the Liberty headers give new
insertion delays (section 3.2). In test mode a core reset must span a
rising clk edge, which clears the record FIFO's read pointer (integration
datasheet, section 4.1).

3.3 Sign-off
------------

``signoff run signoff/ofdm_evm.toml --release`` at commit 6b2e6d6 read
the release build from 06:36:07 to 06:49:16 UTC on 22 December and
ended:

.. code-block:: text

   SIGNOFF PASS ofdm_evm: 31 passed; not applicable: frozen, levels, faults

Its record check passed against the record of release 1.3, which was
not renewed. The project's own checks ran on the same build and all
passed: flow timing equal to sign-off's in all six mode and corner
pairs, with every clear-arc group met; the four-state reset check; scan
shift through all eight chains; idle power (8.98%); clock arrival
(every port-path register within 0.5 ns of its clock's mean); the LEF
against the GDS and the Liberty models against the block (every port
within 8.2 ps).

A clean clone of commit cad32f9, with an empty build folder, then ran
``make signoff NUM_CORES=12`` from 06:50 to 08:02 UTC. Its sign-off run
ended ``SIGNOFF PASS ofdm_evm: 31 passed``, the lock check included, and
every own check passed. Its placed, routed and final databases are byte
for byte the release build's, and its views equal the committed ones.
The design is signed off.

3.4 Figures
-----------

The release's figures are given below against those of release 1.3.

==============================  ==================================  ====================  ====================
Target                          Required                            Release 1.4           Release 1.3
==============================  ==================================  ====================  ====================
Core clock, setup at slow       120 MHz (8.333 ns)                  +0.126 ns             +0.117 ns
Hold, every corner and mode     no negative slack                   +0.050 ns (fast)      +0.041 ns (fast)
Host clock                      60 MHz (16.666 ns)                  met                   met
Scan shift                      25 MHz, eight chains                +17.74 ns setup       +17.82 ns setup
Reset clear arcs                no negative slack                   met                   miss at m_axis_tdata
Throughput                      240 Mbins/s                         240.01 Mbins/s        240.01 Mbins/s
Coefficient pass                TREADY low at most 1,100 cycles     1,050 cycles          1,050 cycles
Outline                         die at most 3,408,200 um2           3,408,169 um2         3,408,169 um2
Routing                         Metal1 to Metal5, no overflow       0 violations          0 violations
Electrical limits               Liberty's and the kit's             no miss               no miss
Static IR drop                  3% per rail                         0.079% (0.95 mV)      0.090% (1.08 mV)
Workload power                  no limit                            64.03 mW              64.48 mW
Idle power                      at most 15% of sustained            8.98%                 8.93%
DRC, LVS, antennas              clean                               clean                 clean
==============================  ==================================  ====================  ====================

The clock-power targets of release 1.2 stay met: the clock network
draws 9.08 mW in the workload (at most 12.2), the idle standard cells
3.48 mW (at most 3.85), and clk reaches its registers 1.743 ns after the
pin at slow (at most 1.8), with a spread of 0.303 ns (at most 0.5).
repair_timing's messages gave 588, 21, 22 and 1 hold buffers at the
tree, global-route, ECO and hold-round stages, and the final database
holds 649 hold cells (release 1.3: 727).

3.5 Listed weaknesses
---------------------

* Mutants 11 and 27 survive sign-off's mutant check. Mutant 11 is a
  redundant host_access read request of the estimate memory during a
  histogram read, whose answer is not selected. Mutant 27 (release
  1.3's mutant 26) holds one bit of the tracker's clock request at 1,
  which keeps its clock gate open longer and changes nothing at the
  ports. No test was found that tells either apart.
* Clear-arc paths into the synchronizer's own clock domain are reported,
  not judged (worst -5.43 ns at slow). Their registers are cleared by the
  same edge, and the memories hold no defined contents across a reset.
* In test mode, rst_n clears the record FIFO's write pointer and count
  directly and its read pointer only at a clk edge. No scan test
  depends on it, and none checks it.
* The bench's sink check for a withdrawn record is turned off around
  the core reset with records waiting, since the reset lowers
  m_axis_tvalid inside that check's window.
* The release run leaves out the kit's extra DRC rules. They ran on
  their own on the release 1.4 GDS (signoff/ofdm_evm_extra_drc.toml)
  and passed, with 862 rules and no marker.
* The listed weaknesses of release 1.3 on the burst settings' latch
  cycle, the histogram read at the start of a clear, and those of
  release 1.2 on the clock tree, the ECO's reroutes, the idle-power dump
  filter and the Liberty models stand.

The density rules of the kit's DRC were not checked on the block,
because the flow inserts no metal fill and fill is left to the chip.

3.6 Open items
--------------

Nothing is open at sign-off or in the project's own checks.

4 Release 1.3
=============

4.1 Contents
------------

Release 1.3 is commit 27eba4d (tag v1.3). Its build was made by ``make
views`` at commit 1296c0e in the project's build folder, with synthesis
carried over from commit 7e0eae5, whose RTL and synthesis settings are
the same; every stage from the floorplan on ran at commit 1296c0e.
Commit dc4b5b6 adds the views of that build, commit 2b0e36a drops the
shift mode's reset crossing from the sign-off configuration, and commit
27eba4d renews the sign-off record and lists the open item. The
release holds the RTL and its testbench, the constraints of both modes,
the flow and sign-off configuration, and the hand-off views, which are
listed in the integration datasheet, section 8. The run record "Release
1.3 build and run" gives the builds and runs in full.

4.2 Changes from release 1.2
----------------------------

The RTL mends five breaks of the design specification and the interface
datasheet at the ports. Each has a check in the testbench that fails on
release 1.2's RTL.

* A symbol dropped for too few pilots no longer adds its pilot terms to
  the next symbol's phase update (specification, section 2.5).
* MODULATION, CLASS1, WINDOW_I, WINDOW_Q and STEP are latched at the
  burst start, so a write or a host reset during the reference symbols
  no longer applies to the current burst (specification, section 2.2).
* With P = 0, TREADY stays low after a data symbol's TLAST while a host
  memory read waits, for at most 13 cycles, so reads no longer starve
  behind data symbols that come without the gap (interface datasheet,
  section 3.1).
* A CLEAR written during a coefficient pass starts at once and runs
  alongside the pass (interface datasheet, section 3.2).
* SYMBOLS restarts at the burst start instead of at its pass (interface
  datasheet, section 2.3).

m_axis_tvalid now comes from a register. The flow times and repairs the
reset clear arcs to the other clock domain and the ports, which sign-off
leaves untimed, and ``make flow-timing`` judges them (specification,
section 5.2). The shift mode holds rst_n and aresetn inactive by case
analysis, as the tester does. The second hold round loads the antenna
procedure that it calls, and the synthesis stamp includes SYNTH_ARGS.

For chip integration: the pin positions moved within their edge regions
(integration datasheet, section 2.2), and the Liberty headers give clk
1.6008 ns at slow, 1.0417 typical and 0.7200 fast, and aclk 0.6340,
0.4036 and 0.2774 ns (section 3.2). After a core reset the error sums
and coefficients are not defined until a burst writes them again.

4.3 Sign-off
------------

``signoff run signoff/ofdm_evm.toml --release`` at commit 27eba4d read
the release build from 03:48:43 to 04:04:10 UTC on 22 December and
ended:

.. code-block:: text

   SIGNOFF PASS ofdm_evm: 31 passed; not applicable: frozen, levels, faults

A first release run at commit 2b0e36a failed only its record check,
since the shift mode's case analysis changed the counts of timed
endpoints and exceptions. A record run (``--record``, SIGNOFF PASS) then
renewed runs/signoff.csv with this build's figures, and the release run
above compared against them. The project's own checks ran on the same
build: the four-state reset check, scan shift through all eight chains,
idle power (8.93%), clock arrival (every port-path register within
0.5 ns of its clock's mean), the LEF against the GDS and the Liberty
models against the block (every port within 8.2 ps) passed. Flow timing
equals sign-off's in all six mode and corner pairs, and its clear-arc
check misses at m_axis_tdata (section 3.6).

4.4 Figures
-----------

The release's figures are given below against those of release 1.2.

==============================  ==================================  ====================  ====================
Target                          Required                            Release 1.3           Release 1.2
==============================  ==================================  ====================  ====================
Core clock, setup at slow       120 MHz (8.333 ns)                  +0.117 ns             +0.063 ns
Hold, every corner and mode     no negative slack                   +0.041 ns (fast)      +0.051 ns (fast)
Host clock                      60 MHz (16.666 ns)                  met                   met
Scan shift                      25 MHz, eight chains                +17.82 ns setup       +4.873 ns setup
Reset clear arcs                no negative slack                   miss at m_axis_tdata  not timed
Throughput                      240 Mbins/s                         240.01 Mbins/s        240.01 Mbins/s
Coefficient pass                TREADY low at most 1,100 cycles     1,050 cycles          1,050 cycles
Outline                         die at most 3,408,200 um2           3,408,169 um2         3,408,169 um2
Routing                         Metal1 to Metal5, no overflow       0 violations          0 violations
Electrical limits               Liberty's and the kit's             no miss               no miss
Static IR drop                  3% per rail                         0.090% (1.08 mV)      0.089% (1.07 mV)
Workload power                  no limit                            64.48 mW              64.25 mW
Idle power                      at most 15% of sustained            8.93%                 8.63%
DRC, LVS, antennas              clean                               clean                 clean
==============================  ==================================  ====================  ====================

The shift mode's setup figure rose because the resets no longer reach
the clear pins in that mode. The clock-power targets of release 1.2
stay met: the clock network draws 9.44 mW in the workload (at most
12.2), the idle standard cells 3.50 mW (at most 3.85), and clk reaches
its registers 1.710 ns after the pin at slow (at most 1.8), with a
spread of 0.410 ns (at most 0.5). repair_timing's messages gave 674, 20,
33 and 0 hold buffers at the tree, global-route, ECO and hold-round
stages, and the final database holds 727 hold cells (release 1.2: 648).

4.5 Listed weaknesses
---------------------

* Mutants 11 and 26 survive sign-off's mutant check. Mutant 11 is a
  redundant host_access read request of the estimate memory during a
  histogram read, whose answer is not selected. Mutant 26 holds one bit
  of the tracker's clock request at 1, which keeps its clock gate open
  longer and changes nothing at the ports. No test was found that tells
  either apart.
* Clear-arc paths into the synchronizer's own clock domain are reported,
  not judged (worst -4.72 ns at slow). Their registers are cleared by the
  same edge, and the memories hold no defined contents across a reset.
* The burst's modulation, class 1 range, window and STEP are taken one
  clk cycle after its first beat, and SYMBOLS reads 0 about 11 clk cycles
  after the first reference beat.
* A histogram read that meets the start of a clear is answered before the
  raster starts clearing by the pipeline's structure, with no spare cycle
  and no assertion.
* The release build was made in the project's build folder with
  synthesis carried over from an earlier commit of the same RTL, not from
  a clean clone. A clean clone of commit 44edf82, built by ``make signoff
  NUM_CORES=12``, gave the same final database byte for byte and the
  committed views, and its sign-off run ended SIGNOFF PASS (30 passed,
  lock not applicable in that clone); its four-state reset check passed
  and its other own checks were stopped unfinished.
* The kit's extra DRC rules were not run on the release 1.3 GDS. They
  passed on release 1.1's GDS, and a run on release 1.2's was stopped
  unfinished.
* The listed weaknesses of release 1.2 on the clock tree, the ECO's
  reroutes, the idle-power dump filter and the Liberty models stand.

The density rules of the kit's DRC were not checked on the block,
because the flow inserts no metal fill and fill is left to the chip.

4.6 Open items
--------------

Nothing is open at sign-off. One own check misses and stands in
signoff/pending: the core reset's clear of the record FIFO reaches
m_axis_tdata 2.961 ns after its output budget at slow and 0.010 ns after
it at typical (met at fast). TDATA is read only while m_axis_tvalid is
high, and the same edge clears m_axis_tvalid within its budget.

5 Release 1.2
=============

5.1 Contents
------------

Release 1.2 is commit 0d7c1ac (tag v1.2). Its build was made from a clean
clone of commit d312a10 by ``make signoff``; at commit 6bee666, which adds
a second hold round after the ECO, ``make signoff`` carried the same
build on from that stage (the stages before it, whose inputs did not
change, were not run again). Commit 0d7c1ac adds the views of that build.
The release holds the RTL and its testbench, the constraints of both
modes, the flow and sign-off configuration, and the hand-off views, which
are listed in the integration datasheet, section 8. The run records
"Release 1.2 build and run" and "Clock-network power and latency" give
the builds, the sign-off runs and the clock work in full.

5.2 Changes from release 1.1
----------------------------

The RTL, the bench and its cases, the constraints, the sign-off
configuration, the outline and the pin positions are unchanged. The
clock tree is new:

* The tree builder places inner buffers 300 um apart instead of 100,
  uses sg13g2_buf_8 at the leaf clusters instead of sg13g2_buf_16, and
  hangs no dummy loads on the tree (release 1.1 had 223).
* The tree's inner nets route on Metal4 and Metal5, and every stage
  estimates clock wires with those layers' values, so that the builder
  balances against the wires that routing gives.
* After the builder, the tree stage moves each register that hangs more
  than 200 um from its leaf buffer to a nearer leaf of the same tree and
  depth, and each register on an inner level to a leaf at its tree's
  usual depth (17 far and 23 inner registers in the release build).
* The tree stage and global routing read their constraints after the
  parasitics estimate, as sign-off does.

After the ECO, a second hold round repairs hold against the routed wires
wherever it is below the ECO's margin of 0.04 ns (flow/eco_hold.tcl).

The clock network draws 9.74 mW in the workload instead of
15.30 mW, the idle standard cells 3.37 mW instead of 4.81 mW,
and clk reaches its registers 1.704 ns after the pin at slow instead
of 2.177 ns (0.746 ns instead of 0.996 at fast), with a spread of
0.400 ns instead of 0.752. The block holds 648 hold cells
instead of 1,185, and 62,092 placed cells instead of 63,037.

For chip integration: the Liberty models' headers now give each clock's
insertion delay as the arrival at the register from which the port
budgets count (clk 1.5934 ns at slow, 1.0380 typical, 0.7160 fast; aclk 0.6433, 0.4138, 0.2885 ns, all from the pin without a driver). The chip's
tree must be balanced to these figures; the integration datasheet,
section 3.2, gives them. The LEF is unchanged. The clock pins load the chip's tree a little less
(slow model: clk 125.2 fF instead of 136.0, aclk 61.3 fF instead of
68.4). The
clk-to-aclk relation at the pins is unchanged.

5.3 Sign-off
------------

``signoff run signoff/ofdm_evm.toml --release`` at commit 0d7c1ac read
the release build from 15:57 to 16:36 UTC on 21 December and ended:

.. code-block:: text

   SIGNOFF PASS ofdm_evm: 31 passed; not applicable: frozen, levels, faults

Its record check passed against runs/signoff.csv as the first release
1.2 build had written it (commit f97c4f3), every figure within 2%; a
record run on the release build (SIGNOFF PASS, 30 checks) then renewed
runs/signoff.csv with the release build's figures. The
project's own checks passed on the same build: four-state reset, scan
shift through all eight chains, idle power (8.63%), clock arrival (every
port-path register within 0.5 ns of its clock's mean), flow timing
(equal to sign-off's in all six mode and corner pairs), the LEF against
the GDS, and the Liberty models against the block (every port within
9.4 ps). The run record "Release 1.2 build and run" gives each run.

5.4 Figures
-----------

==============================  ==================================  ====================  ====================
Target                          Required                            Release 1.2           Release 1.1
==============================  ==================================  ====================  ====================
Core clock, setup at slow       120 MHz (8.333 ns)                  +0.063 ns             +0.054 ns
Hold, every corner and mode     no negative slack                   +0.051 ns (fast)      +0.029 ns (fast)
Host clock                      60 MHz (16.666 ns)                  met                   met
Scan shift                      25 MHz, eight chains                +4.873 ns setup       +4.444 ns setup
Throughput                      240 Mbins/s                         240.01 Mbins/s        240.01 Mbins/s
Coefficient pass                TREADY low at most 1,100 cycles     1,050 cycles          1,050 cycles
Outline                         die at most 3,408,200 um2           3,408,169 um2         3,408,169 um2
Routing                         Metal1 to Metal5, no overflow       0 violations          0 violations
Electrical limits               Liberty's and the kit's             no miss               no miss
Static IR drop                  3% per rail                         0.089% (1.07 mV)      0.10% (1.24 mV)
Workload power                  no limit                            64.25 mW              70.06 mW
Idle power                      at most 15% of sustained            8.63%                 10.74%
DRC, LVS, antennas              clean                               clean                 clean
==============================  ==================================  ====================  ====================

The clock-power targets of the release, measured with release 1.1's
method on both databases:

==============================================  ===========  ===========  ==============  =====
Figure                                          Release 1.2  Release 1.1  Target          Met
==============================================  ===========  ===========  ==============  =====
clock network, sustained (tree and gates)       9.74 mW      15.30 mW     at most 12.2    yes
standard cells, idle                            3.37 mW      4.81 mW      at most 3.85    yes
idle ratio                                      8.63%        10.74%       at most 15%     yes
clk insertion delay at slow, mean               1.704 ns     2.177 ns     at most 1.8     yes
clk insertion delay at slow, spread             0.400 ns     0.752 ns     at most 0.5     yes
==============================================  ===========  ===========  ==============  =====

clk and aclk reach their registers at means of 1.704 and 0.759 ns at
slow (0.746 and 0.321 ns at fast); release 1.1 had 2.177 and 0.900 ns.
Sign-off's workload power is 64.25 mW (clock 9.59 mW). repair_timing's
messages gave 556, 17, 34 and 13 hold buffers at the tree, global-route,
ECO and hold-round stages (release 1.1: 100, 87 and 35), and the final
database holds 648 hold cells (release 1.1: 1,185).

5.5 Listed weaknesses
---------------------

* clk and aclk are not balanced inside the block (1.704 against
  0.759 ns at slow): neither release has a hold cell on a path between
  them (the 155 aclk-to-clk endpoints hold by +0.068 ns at fast), so a
  delay chain on aclk would cost power for nothing.
* The tree builder still balances the gated branches with 36 delay
  buffers on clk, and the free branch (171 registers) switches in armed
  idle; gating it needs an RTL change. The tree stage moves the
  registers that the builder places badly after the fact; the builder
  itself was not changed.
* The ECO repairs hold against estimates for the nets it adds; in the
  release build its clock-pin buffer at coef_even A_CLK left that macro's
  inputs at +0.026 ns at fast after routing, and the second hold round
  was added to bring them back above the margin. Hold at fast is now
  +0.051 ns, at an SRAM input (est_even B_DIN[11]).
* The release build was not made in one run from a clean clone: the
  clean build of commit d312a10 was carried on from its hold round at
  commit 6bee666 in the same build folder, and a clean build of commit
  6bee666 was not run.
* Mutant 11 survives sign-off's mutant check: a redundant host_access
  read request of the estimate memory during a histogram read, whose
  answer is not selected. It is not seen at the ports by the testbench,
  and no test was found that tells it apart.
* The idle-power script leaves the SRAM models' real variables and the
  bench's 84-bit vector out of its dumps, on which OpenSTA's read_vcd
  stopped in the first release 1.2 build; the filter gives release 1.1's
  figures unchanged.
* The everyday sign-off configuration leaves out the kit's extra DRC
  rules, which run on their own. They passed on release 1.1's GDS; on
  the release 1.2 GDS a run was started after the release run and had
  not ended when these notes were written.
* The Liberty models are nominal and carry no derates, and the
  shortest-path arc of each clocked output is marked in a way that
  OpenSTA reads. Other timers were not tried.

The density rules of the kit's DRC were not checked on the block,
because the flow inserts no metal fill and fill is left to the chip.

5.6 Open items
--------------

Nothing is open at sign-off or in the project's own checks, and every
target of release 1.2 is met.

6 Release 1.1
=============

6.1 Contents
------------

Release 1.1 is commit db0de2b. Its build is that of commit b537d17, made
once from a clean clone by ``make signoff``, and commit db0de2b adds only
the views of that build. The release holds the RTL and its testbench,
the constraints of both modes, the flow and sign-off configuration, and
the hand-off views, which are listed in the integration datasheet,
section 8. The run record "Release 1.1 build and run" gives the build
and both sign-off runs in full.

6.2 Changes from release 1.0
----------------------------

The RTL, the constraints, the sign-off configuration and the pin
positions are unchanged. The flow changed in three places:

* The placement stage moves every port buffer that stands more than
  100 um from its pin onto the pin, and stops on one that still stands
  beyond 100 um. Release 1.0 had left four stream inputs (s_axis_tlast,
  s_axis_tuser[9] to [11]) with a buffer up to 911 um from the pin, and
  its Liberty views missed the block's own timing there by up to 28 ps.
* The ECO stage reads its constraints after the extracted parasitics,
  as sign-off does, reads slew and load misses from the worst pins, and
  buffers every SRAM output loaded above 90% of its 64 fF limit. In the
  release 1.1 build it found and buffered one SRAM output at 64.1 fF.
* A nested make no longer doubles the list of cells that synthesis
  must not use, so the own checks no longer rerun synthesis.

The LEF changes only in the antenna data of s_axis_tlast, which lost the
diffusion area of a diode, and the Liberty models carry the new
database's arcs. Chip integration that read release 1.0 must take the
new LEF and Liberty models.

6.3 Sign-off
------------

The release run read the build at commit db0de2b with ``signoff run
signoff/ofdm_evm.toml --release`` and ended:

.. code-block:: text

   SIGNOFF PASS ofdm_evm: 31 passed; not applicable: frozen, levels, faults

Nothing was pending. The table below groups the sign-off command's checks
and the project's own scripts, with the result of each on the release
build.

=============  ================================================  ===============
Group          Checks                                            Release 1.1
=============  ================================================  ===============
function       design, bench, coverage, mutants, gatesim         pass
logic          size, equiv, rtl, structure, crossings            pass
layout         placement, macros, grid, routing, antenna,        pass
               power, ir
decks          drc (main rules), lvs                             pass
timing         corners, parasitics, slack, clocks, electrical,   pass
               sdc, constrained, exceptions
project        lock, rebuilt, goals, record                      pass
own scripts    scan shift, four-state reset, idle power, clock   pass
               arrival report, LEF against GDS, Liberty views
               against the block
extra DRC      the kit's extra rules on the release GDS          pass, once
=============  ================================================  ===============

The sign-off run inside ``make signoff`` failed only the rebuilt check,
because commit b537d17 still held the views of release 1.0. Commit
db0de2b adds the new views.

6.4 Figures
-----------

The targets of the requirements are listed below against the figures of
the release run.

==============================  ==================================  ==================================
Target                          Required                            Release 1.1
==============================  ==================================  ==================================
Core clock, setup at slow       120 MHz (8.333 ns)                  +0.054 ns
Hold, every corner and mode     no negative slack                   +0.029 ns (fast)
Host clock                      60 MHz (16.666 ns)                  met
Scan shift                      25 MHz, eight chains                +4.444 ns setup, chains flushed
Throughput                      240 Mbins/s                         240.01 Mbins/s
Coefficient pass                TREADY low at most 1,100 cycles     1,050 cycles
Outline                         die at most 3,408,200 um2           3,408,169 um2, 58.0% utilization
Routing                         Metal1 to Metal5, no overflow       0 violations, none above Metal5
Electrical limits               Liberty's and the kit's             no miss, worst load 56.57 of 64 fF
Static IR drop                  3% per rail                         0.10% (1.24 mV)
Idle power                      at most 15% of sustained            10.74%
DRC, LVS, antennas              clean                               clean
==============================  ==================================  ==================================

6.5 Listed weaknesses
---------------------

The weaknesses below are known and listed.

* Two mutants survive sign-off's mutant check of the release. Mutant 11
  is a redundant host_access read request of the estimate memory during
  a histogram read, whose answer is not selected; it is not seen at the
  ports by the testbench, and no test was found that tells it apart.
  Mutant 14 clocks the coefficient pass's clock gate on the inverted
  edge and shortens the pass by one cycle. The testbench of commit
  4c9b87c, after the release, checks the pass's exact length of 1,050
  cycles (design specification, section 4.4) and catches it.
* The Liberty models of the stream ports (s_axis_*) read 16 to 17 ps
  from the block's own slack at the slow corner, all in the same sense,
  against the own check's 20 ps; every other port is within 10.5 ps.
  Their registers hang on a clock branch next to the clk pin (integration
  datasheet, section 8.4); the cause was not found.
* Hold at the fast corner is +0.029 ns, at a stream input.
* The stages before the ECO read their constraints before any
  parasitics, so their port budgets may count from another register than
  sign-off's. The ECO, which repairs last, reads them as sign-off does.
* The everyday sign-off configuration leaves out the kit's extra DRC
  rules, which run on their own. They passed once on the release 1.1
  GDS, in 2 h 23 min.
* The Liberty models are nominal and carry no derates, and the
  shortest-path arc of each clocked output is marked in a way that
  OpenSTA reads. Other timers were not tried.

The density rules of the kit's DRC were not checked on the block,
because the flow inserts no metal fill and fill is left to the chip.

6.6 Open items
--------------

Nothing is open at sign-off or in the project's own checks.

7 Release 1.0
=============

Release 1.0 was commit 773ef78, with the build of commit 6d142fe. Its
release run ended ``SIGNOFF PASS ofdm_evm: 31 passed``, with setup
+0.048 ns, hold +0.029 ns, an idle ratio of 10.72% and the kit's extra
DRC rules passed on its GDS in 2 h 27 min. One own check failed: the
Liberty views were 28.1 ps (s_axis_tlast) and 27.1 ps (s_axis_tuser[11])
from the block's own timing at the slow corner, against 20 ps, which
release 1.1 mends (section 5.2). The run record "Release 1.0 build and
run" gives that release in full.
