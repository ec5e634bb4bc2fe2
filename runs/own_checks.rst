..
   ===========================================================================
   own_checks.rst
   Own checks, each failing once on a bad input
   ===========================================================================

====================================
Own checks failing on bad inputs
====================================

1 What was run
==============

Each of the project's own checks was run once on an input that it must
reject, at commit e63205c (scripts) on the databases of RTL e8f4404
(build/flow, except the clock report and LEF rows, which name their own
folders).

2 What was seen
===============

The table below gives each check, its bad input, the lines that the
check printed and its exit status.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Tool's lines
     - Exit
   * - Four-state reset check (tests/xcheck.sh)
     - top level with the core reset synchronizer's input tied to 1, so the
       core registers are never reset
     - ``unknown s_axis_tready at 112.5 ns`` ...
       ``XCHECK FAIL: 3175422 unknown control outputs``
     - 1
   * - Scan shift (tests/scan_shift.sh)
     - chain list of the global-route database with the names at positions
       99 and 100 of chain 3 exchanged
     - ``chain 3: 529 flops listed, 529 traced, order different, pattern out
       after 529 cycles, 0 of 1049 bits wrong at 529: FAIL``, the other seven
       chains PASS, then ``SCAN SHIFT FAIL``
     - 1
   * - Idle power (tests/idle_power.sh)
     - clock-tree database, limit lowered to 5% by IDLE_LIMIT_PCT
     - ``sustained: standard cells 44.8360 mW`` ...
       ``idle: standard cells 4.8511 mW`` ...
       ``idle to sustained standard-cell power: 10.82% (limit 5%)``,
       ``IDLE POWER FAIL``
     - 1
   * - Clock arrival report (flow/clock_report.tcl)
     - clock-tree database of the frozen run (build/flow_v4), window
       narrowed from 0.5 to 0.1 ns
     - ``PORTREGS clk  fast count   125  worst offset -0.238  outside 110``,
       ``clock_report: 113 registers or checks outside``
     - 2 (make)
   * - LEF against GDS (tests/check_lef.py)
     - the development abstract with one pin moved by 1.26 um
     - ``CHECK LEF FAIL: 3 differences between build/views_dev/bad/moved_pin.lef
       and build/views_dev/6_final.gds``
     - 1
   * - Liberty against the flat block (tests/check_liberty.tcl)
     - the development slow model with the setup arc of s_axis_tdata[3]
       raised by 0.1 ns
     - ``func slow s_axis_tdata[3] ... -0.1067 ... OUTSIDE``,
       ``CHECK LIBERTY FAIL: 33 figures at 17 ports ...``
     - 1
   * - Port buffers in the placement stage (flow/port_buffers.tcl,
       check_port_buffers), run at commit 6d142fe
     - final database of sign-off run 2, whose hold and antenna repairs
       had reached the port nets
     - ``PORTBUFFERS ports without a port buffer: m_axis_tready
       s_axil_bready {s_axis_tdata[0]} ...``, ``Error: ... 61 ports
       without a port buffer``
     - 1 (openroad), 2 (make)
   * - Port-buffer reach in the placement stage (flow/port_buffers.tcl,
       check_port_buffers), run at commit eeb826c
     - placed database of the release 1.0 build, whose four stream inputs
       kept a long-wire buffer far from the pin
     - ``PORTBUFFERS buffered 250 not held 0 beyond 100 um 4``,
       ``PORTBUFFERS ports whose buffer stands beyond 100 um (um):
       s_axis_tlast:911 {s_axis_tuser[10]:590} {s_axis_tuser[11]:672}
       {s_axis_tuser[9]:325}``, ``Error: ... 4 port buffers stand beyond
       100 um``
     - 1 (openroad), 2 (make)
   * - Pin diodes (flow/pin_diodes.tcl, check_pin_diodes), run on
       23 December with the script of release 1.5
     - final database of a build of commit a47557f (release 1.4's RTL and
       flow), which has no pin diodes
     - ``Error: ... PINDIODES 2438 pins have no diode``
     - 1 (openroad)
   * - Antenna rules on the GDS (tests/antenna_gds.sh), run on 23
       December; its report was read again by the reader of release 1.5,
       whose item lines are quoted
     - GDS of the same build of commit a47557f
     - ``ANTENNAGDS deck ran in 1110 s on 3 threads``, four items on each
       of Ant.b_Metal3 to Ant.b_TopMetal2, such as ``ANTENNAGDS item
       Ant.b_Metal3 at (1926.69, 1128.38) to (1926.82, 1129.37) ratio 228.6
       (sum_m1_m3; layers m1 0.9 m2 92.6 m3 135.1 v1 0.4 v2 0.2 v3 0.2)``,
       then ``ANTENNAGDS rule Ant.b_Metal3 items 4 worst ratio 228.6`` and
       ``ANTENNAGDS FAIL: 20 antenna items``
     - 1
   * - Antenna report reader (tests/antenna_report.py)
     - that run's report with the category of rule Ant.g taken out
     - ``ANTENNAGDS FAIL: the report lacks 1 of the deck's 31 rules:
       Ant.g``
     - 1
   * - Antenna rules and their margin reading (tests/antenna_cases.py,
       ``make antenna-cases``), run on 23 December with the scripts
       that followed release 1.5
     - a 1 um2 gate with about 250 um2 of Metal1 and no diode, drawn by
       the script, at the real limits and at half of them
     - ``ANTENNACASES ratio250 scale 1: exit 1, as expected (ANTENNAGDS
       FAIL: 7 antenna items)`` and ``ANTENNACASES ratio250 scale 0.5:
       exit 1, as expected (ANTENNAGDS FAIL: items at or above the real
       limit of Ant.b_Metal1)``, after ``ANTENNAGDS MARGIN worst
       Ant.b_Metal1 ratio 249.8 of limit 200 (124.9%)``; the gate with
       150 um2 passed and read 149.8 (74.9%)
     - 1 in each bad run; the script exits 0 when every run ends as
       expected
   * - The same script (tests/antenna_cases.py)
     - a copy of it that expects the 250 um2 gate to pass at the real
       limits
     - ``ANTENNACASES FAIL: 1 of 4 runs``
     - 1
   * - Margin reading (tests/antenna_report.py with a scale)
     - the half-limit report of the 150 um2 gate with each cumulative
       rule's limit in its description replaced by words
     - ``ANTENNAGDS FAIL: the description of Ant.b_Metal1 gives no limit``
     - 1
   * - Scale of tests/antenna_gds.sh
     - scale 1.5
     - ``ANTENNAGDS scale 1.5 is not 1 or a fraction between 0 and 1``
     - 1

3 Figures on estimated parasitics
=================================

The same runs give two figures on estimated parasitics, which the runs
on the final netlist replace. The idle-power ratio on the clock-tree
database of RTL e8f4404 was 10.82% (standard cells 4.85 of 44.84 mW).
With a 0.5 ns window, every port-path register of the frozen run's
clock-tree database was inside (worst -0.238 ns at the fast corner).
