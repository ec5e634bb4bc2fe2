..
   ===========================================================================
   first_route.rst
   RTL e8f4404 from synthesis to GDS and sign-off
   ===========================================================================

======================================
First routed database, ECO and GDS
======================================

1 What was run
==============

The flow ran the RTL of commit e8f4404 (state registers keep their
encoding) from synthesis to GDS in build/flow, on eight threads. It used
the scripts of commit e63205c up to detailed routing and the ECO stage
of section 5, which the flow keeps.

Compared with the frozen run (run record "Frozen RTL through global
routing"), global routing holds back 0.65 of Metal2, 0.5 of Metal3 and
0.15 of Metal4 and Metal5, in place of a flat 0.3. A new stage, 5_3_eco,
repairs the routed database against extracted parasitics.

2 Global and detailed routing
=============================

The per-layer adjustment moved demand from Metal2 and Metal3 to Metal4
and Metal5, with no overflow:

.. code-block:: text

   frozen run (flat 0.3)                          this run (0.65 / 0.5 / 0.15)
   Metal2   130077   30.88%                        Metal2    91008   43.82%
   Metal3   176885   35.44%                        Metal3   146957   40.35%
   Metal4    20949    4.96%                        Metal4    59857   11.69%
   Metal5    31902    6.30%                        Metal5    63402    9.96%

The detailed router's first pass left 12,693 violations in 17.5 minutes,
against 20,383 in 28.9 minutes in the frozen run. The run converged to
none in the seventh pass (12,693, 2,689, 2,238, 21, 1, 1, 0), 50.8
minutes in all:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12693.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0   3860      0     64      0     38      0     31
   Short                0    118   1981     43    639      5     24      1    137
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 06:31:13, elapsed time = 00:50:48
   [INFO ANT-0002] Found 6 net violations.

Six nets broke the antenna rule on the detailed wires, which the global
router's check (0 after five rounds of repair) had not seen.

3 Timing, from placement to the routed database
===============================================

The table below gives the flow's own timing after each stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold (ns)
     - Parasitics
   * - placement
     - +0.041
     - 0.000
     - -0.225 (not repaired before the tree)
     - placement estimate
   * - clock tree
     - +0.067
     - 0.000
     - +0.081 (177 hold buffers)
     - placement estimate
   * - global route
     - -0.167
     - -1.823
     - +0.004 (113 hold buffers)
     - global-route estimate
   * - detailed route
     - -0.165
     - -0.165
     - -0.134 (65 endpoints)
     - extracted, nominal rules

After detailed routing, the one setup miss was the clock-gating check of
the lane 0 clock gate (u_lane0/valid[5] to g_lane0/u_cell, -0.165 ns).
The hold misses were at the fast corner.

4 Clock edges
=============

The coefficient memory's clock gate (sg13g2_slgcp_1, the kit's only
size) drove coef_even's A_CLK across the macro's width. This gave a
0.304 ns edge at the slow corner, the only clock pin above 0.18 ns.
Sign-off allows 0.15 ns at the typical corner.

The ECO stage puts an sg13g2_buf_8 beside the pin, 8 um outside the
macro's edge. A trial on the routed database gave a 0.047 ns edge at the
pin with placement estimates.

5 First ECO on the routed database
==================================

The first ECO ran a form of flow/eco.tcl that read nominal parasitics.
It was run before being committed, and it is the form that the flow
keeps after the trial of section 7.

Extraction in the routing session had left the wires of 42 nets in a
form that the router rejects, so the ECO now extracts in a session of
its own (flow/extract.tcl):

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(32.475, 231) end=(32.64, 233.1), layer Metal2 on net net186

The repair added 79 hold buffers and the coef_even clock buffer,
upsized one cell and moved no other cell. It destroyed the wires of the
161 touched nets and routed them again (548, 359, 343, then 0
violations). Seven antenna violations took 9 diodes and one more route.
Against nominal extraction the result met timing:

.. code-block:: text

   ECO before setup -0.165 hold -0.134
   ECO after setup 0.071 hold 0.029

The final database (build/flow/6_final.odb) has 1,088 hold delay cells,
95 SRAM input pins behind 165 of them, and 101 antenna diodes.

6 Whole sign-off run on the first routed GDS
============================================

``signoff run signoff/ofdm_evm.toml -j 8 --record`` on build/flow (kept as
build/signoff_run1) took 73 minutes, most of it the DRC with the kit's
extra rules, and ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4371 s
   PASS  lvs          11 of 11 items passed, 1844 s
   PASS  routing      6 of 6 items passed, 2519 s
   PASS  ir           2 of 2 items passed, 2984 s
   PASS  clocks       16 of 16 items passed, 333 s
   FAIL  slack        38 of 39 items passed, 161 s
           fail setup/func/slow_1p08V_125C: -0.36558 ns (at least 0), u_host_access/region[0]$_DFFE_PN0P_/Q to u_host_access/response_data[17]$_DFFE_PN0P_/D; 17 of 8877 endpoints miss, by 3.64 ns in all
   FAIL  electrical   5 of 19 items passed, 158 s
           fail slew/func/slow_1p08V_125C: 13 pins over; worst coef_even/u_macro/A_DIN[18] 0.9108 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 10 pins over; worst u_coefficient_pass/coef_data[21]$_DFF_PN0_/Q 357.5 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_register_clock/X 16 (at most 8)
   SIGNOFF FAIL ofdm_evm (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: lock, design, bench, coverage (98.4% lines,
97.8% branches), mutants (93.3%, control 100%), gatesim (24 items), size,
equiv, rtl, structure, crossings, placement, macros, grid, antenna, power
(69.88 mW), corners, parasitics, sdc, constrained, exceptions and goals
(240.01 Mbins/s). Hold met at every corner (+0.017 ns at fast). Static IR
drop was 0.13% (1.55 mV), clock slew 98.8 ps, port skew 0.431 ns.

The setup miss is a weak cell on a long wire:

.. code-block:: text

     7  300.1544    0.7837    0.6292    3.9366 v u_host_access/place15960/X (sg13g2_buf_2)
     4  163.9130    2.4554    2.4163    6.3530 ^ u_host_access/_1086_/Y (sg13g2_o21ai_1)
                                        -0.3656   slack (VIOLATED)

The flow's own timing of the same database read +0.071 ns. Sign-off
times the slow corner with 1.12 times the nominal capacitance, and this
stage's delay grows with it (2.178 ns nominal, 2.416 ns at sign-off). The
flow had run no electrical repair after detailed routing, where wires are
longer than global routing estimated, so slew and capacitance misses on
long nets stood too.

The project's own checks on the same final database passed:

.. code-block:: text

   chain 0: 530 flops listed, 530 traced, order same, pattern out after 530 cycles, 0 of 1048 bits wrong at 530: PASS
   ... (chains 1 to 7 alike, 527 to 533 flops)
   SCAN SHIFT PASS
   idle: standard cells 4.8832 mW (clock tree 3.6468, clock gates 0.0357, registers 1.1803, logic 0.0203), SRAM macros 0.0023 mW, 100.0% of pins annotated
   idle to sustained standard-cell power: 10.94% (limit 15%)
   IDLE POWER PASS
   CLOCK clk  slow registers   4058  insertion min 1.815 mean 2.086 max 2.620  spread 0.805
   PORTREGS clk  slow count   122  worst offset +0.442  outside 0
   PASS every port-path register within 0.5 ns of its clock's mean

The four-state reset check passes in CI on the RTL.

7 Second ECO trial, not kept
============================

Commit c826a98 extended the ECO stage: SPEFs scaled to sign-off's maximum
and minimum RC, a 1.0 ns transition limit with repair_design on the routed
wires, and a twin for any clock buffer driving more than eight pins. Its
run (build/flow2, from the same 5_2_route.odb) made the timing worse:

.. code-block:: text

   ECO before setup -0.813 hold -0.098
   ECO electrical violations 683
   ECO clock split clkbuf_0_register_clock: 8 of 16 pins to eco_clock_split_1
   [INFO RSZ-0039] Resized 183 instances.
   [INFO RSZ-0038] Inserted 139 buffers in 219 nets.
   [INFO RSZ-0032] Inserted 83 hold buffers.
   ECO changed cells 224 new, touched nets 920
   [INFO GRT-0015] Inserted 86 diodes.    (then 2, then 1; three more routes)
   ECO after setup -1.076 hold 0.028
   tns max -16.006

The worst path after it runs through a buffer that repair_design added:

.. code-block:: text

   0.547    3.052 ^ u_host_access/region[1]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
   1.120    4.427 ^ fanout21483/X (sg13g2_buf_1)
   0.648    5.076 v u_host_access/_0872_/Y (sg13g2_nand2_1)

repair_design on a database with read parasitics has no estimate for
the nets it makes (EST-0027, three times in the log), so it sizes their
buffers without one. Detailed placement then legalizes them among
locked cells, and their routed wires came out long. The ECO took 113
minutes, most of it four detailed routes of the whole block, one for
each antenna round.

The ECO stage is therefore back to the form that made the database of
sign-off run 1 (nominal parasitics, hold and setup repair, the memory
clock buffer, antenna rounds), so that the committed flow rebuilds the
recorded result. flow/scale_spef.py was removed with the trial. No
sign-off run was made on build/flow2.

8 Next step
===========

The slew and capacitance misses and the setup miss come from long wires
with weak drivers that only routing shows. The next run puts a transition
limit into the flow's own constraints, so that placement, the clock-tree
stage and global routing buffer those nets with estimates they can use,
and times the ECO against scaled parasitics for setup only. The wide
clock buffer comes from the tree builder, so the next run limits the
tree's fanout there rather than splitting the buffer after routing.
