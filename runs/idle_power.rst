..
   ===========================================================================
   idle_power.rst
   Idle to sustained power of the release database
   ===========================================================================

==========================
Idle and sustained power
==========================

1 What was run
==============

tests/idle_power.sh ran the bench's workload on the final netlist of the
release 1.2 build (build/flow/6_final.odb of the clean build of commit
d312a10, carried on from its second hold round at commit 6bee666; RTL of
commit e8f4404), and read power at the typical corner (1.20 V, 25 C)
with the extracted wires of the database, over two windows of the same
run. The sustained window (5,041.5 to 78,426.0 ns) streams bins at the
full rate. The idle window (80,092.6 to 113,424.6 ns) follows it with the
block armed and the host quiet. Every pin had its activity annotated in
both windows. The script is that of commit 8e11d71, run by ``make -o ...
idle-power`` in the release build's clone (run record "Release 1.2 build
and run", section 8). It leaves out of the dumps the real variables of
the SRAM models' behavioural cores and the bench's 84-bit vector, 18
variables in each window, none of them a pin of the block, since
OpenSTA's read_vcd stopped on them in the first build of release 1.2
(run record "Clock-network power and latency", section 6.4).

Release 1.1's figures beside them come from the same script of commit
8e11d71 run by hand on the release 1.1 build (commit b537d17), which gave
the figures of release 1.1's own record to the last digit. The first
build of release 1.2 (commit 6e9ef60) gave 39.0497 mW sustained and
3.4141 mW idle (8.74%).

2 Result
========

The table below gives both windows of both databases. The limit is 15%
of the sustained standard-cell power.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.2, sustained
     - Release 1.2, idle
     - Release 1.1, sustained
     - Release 1.1, idle
   * - clock tree
     - 9.6387
     - 2.1326
     - 15.2236
     - 3.5705
   * - clock gates
     - 0.0983
     - 0.0357
     - 0.0768
     - 0.0357
   * - registers
     - 15.4910
     - 1.1803
     - 15.4497
     - 1.1804
   * - logic
     - 13.7764
     - 0.0168
     - 14.0502
     - 0.0229
   * - standard cells in all
     - 39.0036
     - 3.3654
     - 44.7999
     - 4.8096
   * - SRAM macros
     - 25.1550
     - 0.0023
     - 25.1550
     - 0.0023

Idle draws 8.63% of the sustained standard-cell power in release 1.2,
which passes (``IDLE POWER PASS``), against 10.74% in release 1.1. The
clock network (tree and gates) drew 9.74 mW sustained, 36% less than
release 1.1's 15.30 mW, and the standard cells 3.37 mW idle, 30% less
than 4.81 mW.

3 What toggles in idle
======================

With the units' clock gates closed, the clock trunks from the clk and
aclk pins to the seventeen clock gates still switch, with the branches
that no gate stops: 171 registers on clk (u_ingress and the core reset
synchronizer) and 103 on aclk. The registers' 1.18 mW is internal power
at their clock pins, the same in both releases. Of the idle tree of
the first release 1.2 build, the run record "Clock-network power and
latency", section 6.2, gives the share of each part; the free branch of
clk, spread over 1.4 mm, was the largest. The release build was not
split by part.

4 Not run
=========

The ratio is read at the typical corner only.
