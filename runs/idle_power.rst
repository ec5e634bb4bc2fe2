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
release 1.1 build (build/flow/6_final.odb of the clean build of commit
b537d17, RTL of commit e8f4404), as the idle-power step of ``make
signoff``, and read power at the typical corner (1.20 V, 25 C) with
the extracted wires of that database, over two windows of the same run.
The sustained window (5,041.5 to 78,426.0 ns) streams bins at the full
rate. The idle window (80,092.6 to 113,424.6 ns) follows it with the
block armed and the host quiet. Every pin had its activity annotated
(202,459 pins in each window).

2 Result
========

The table below gives both windows. The limit is 15% of the sustained
standard-cell power.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Sustained
     - Idle
   * - clock tree
     - 15.2236
     - 3.5705
   * - clock gates
     - 0.0768
     - 0.0357
   * - registers
     - 15.4497
     - 1.1804
   * - logic
     - 14.0502
     - 0.0229
   * - standard cells in all
     - 44.7999
     - 4.8096
   * - SRAM macros
     - 25.1550
     - 0.0023

Idle draws 10.74% of the sustained standard-cell power, which passes
(``IDLE POWER PASS``). The release 1.0 database gave 10.72% and sign-off
run 2's 10.71%.
The clock network is 34% of the sustained figure and 75% of the idle one.

3 What toggles in idle
======================

With the units' clock gates closed, the clock trunks from the clk and
aclk pins to the seventeen clock gates still switch, with the branches
that no gate stops, 171 registers on clk and 103 on aclk by the tree
stage's count. The registers' 1.18 mW is internal power (their switching
power was 1.4 uW on the release 1.0 database), so it comes from the clock edges at those registers
rather than from data. Logic and the SRAMs are
nearly still.

4 Not run
=========

The ratio is read at the typical corner only. The counts of registers
behind no clock gate (section 3) were taken on sign-off run 2's
database. They follow from the synthesized netlist, which the release
build shares.
