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
6e9ef60, RTL of commit e8f4404) and, side by side, on that of the release
1.1 build (commit b537d17), and read power at the typical corner
(1.20 V, 25 C) with the extracted wires of each database, over two
windows of the same run. The sustained window (5,041.5 to 78,426.0 ns)
streams bins at the full rate. The idle window (80,092.6 to
113,424.6 ns) follows it with the block armed and the host quiet. Every
pin had its activity annotated (200,566 pins in each window of release
1.2, and 202,459 in each of release 1.1).

Both runs used the script of commit 8e11d71, each from a clone of its
own, by hand after the release 1.2 build. The script's run inside that
build's ``make signoff`` had stopped before any figure, since OpenSTA's
read_vcd failed on the dumps (``stoll``). Commit 8e11d71 leaves out of
the dumps the real variables of the SRAM models' behavioural cores and
the bench's 84-bit vector, 18 variables in each window, none of them a
pin of the block (run record "Clock-network power and latency", section
6.4). On the release 1.1 database the filtered method gives the figures
of release 1.1's own record to the last digit.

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
     - 9.6960
     - 2.1811
     - 15.2236
     - 3.5705
   * - clock gates
     - 0.0979
     - 0.0357
     - 0.0768
     - 0.0357
   * - registers
     - 15.4922
     - 1.1804
     - 15.4497
     - 1.1804
   * - logic
     - 13.7642
     - 0.0169
     - 14.0502
     - 0.0229
   * - standard cells in all
     - 39.0497
     - 3.4141
     - 44.7999
     - 4.8096
   * - SRAM macros
     - 25.1550
     - 0.0023
     - 25.1550
     - 0.0023

Idle draws 8.74% of the sustained standard-cell power in release 1.2,
which passes (``IDLE POWER PASS``), against 10.74% in release 1.1. The
clock network (tree and gates) drew 9.79 mW sustained, 36% less than
release 1.1's 15.30 mW, and the standard cells 3.41 mW idle, 29% less
than 4.81 mW.

3 What toggles in idle
======================

With the units' clock gates closed, the clock trunks from the clk and
aclk pins to the seventeen clock gates still switch, with the branches
that no gate stops: 171 registers on clk (u_ingress and the core reset
synchronizer) and 103 on aclk. The registers' 1.18 mW is internal power
at their clock pins, the same in both releases. Of the release 1.2 idle
tree, the run record "Clock-network power and latency", section 6.2,
gives the share of each part; the free branch of clk, spread over
1.4 mm, is the largest.

4 Not run
=========

The ratio is read at the typical corner only.
