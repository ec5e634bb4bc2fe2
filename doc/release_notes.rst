..
   ===========================================================================
   release_notes.rst
   ofdm_evm release 1.0 notes
   ===========================================================================

============================
ofdm_evm release 1.0 notes
============================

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

2 Release
=========

Release 1.0 is commit 773ef78. Its build is that of commit 6d142fe, made
once from a clean clone by ``make signoff``, and commit 773ef78 adds only
the views of that build and removes the last pending rows. The release
holds the RTL and its testbench, the constraints of both modes, the flow
and sign-off configuration, and the hand-off views, which are listed in
the integration datasheet, section 8. The run record "Release 1.0 build
and run" gives the build and both sign-off runs in full.

3 Sign-off
==========

The release run read the build at commit 773ef78 with ``signoff run
signoff/ofdm_evm.toml --release`` and ended:

.. code-block:: text

   SIGNOFF PASS ofdm_evm: 31 passed; not applicable: frozen, levels, faults

Nothing was pending. The table below groups the sign-off command's checks
and the project's own scripts, with the result of each on the release
build.

=============  ================================================  ===============
Group          Checks                                            Release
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
               arrival report, LEF against GDS
own scripts    Liberty views against the block                   **fail** at
                                                                 2 ports
extra DRC      the kit's extra rules, once on the release GDS    pass, once
=============  ================================================  ===============

The sign-off run inside ``make signoff`` failed rebuilt and electrical
only because commit 6d142fe still held run 2's views and two pending
rows that no longer matched a miss. Commit 773ef78 mends both.

4 Figures
=========

The targets of the requirements are listed below against the figures of
the release run.

==============================  ==================================  ==================================
Target                          Required                            Release run
==============================  ==================================  ==================================
Core clock, setup at slow       120 MHz (8.333 ns)                  +0.048 ns
Hold, every corner and mode     no negative slack                   +0.029 ns (fast)
Host clock                      60 MHz (16.666 ns)                  met
Scan shift                      25 MHz, eight chains                +4.397 ns setup, chains flushed
Throughput                      240 Mbins/s                         240.01 Mbins/s
Coefficient pass                TREADY low at most 1,100 cycles     1,050 cycles
Outline                         die at most 3,408,200 um2           3,408,169 um2, 58.0% utilization
Routing                         Metal1 to Metal5, no overflow       0 violations, none above Metal5
Electrical limits               Liberty's and the kit's             no miss
Static IR drop                  3% per rail                         0.10% (1.24 mV)
Idle power                      at most 15% of sustained            10.72%
DRC, LVS, antennas              clean                               clean
==============================  ==================================  ==================================

5 Listed weaknesses
===================

The weaknesses below are known and listed.

* Two mutants survive sign-off's mutant check. Mutant 11 is a redundant
  host_access read request, and mutant 14 clocks the coefficient pass's
  clock gate on the inverted edge. Neither is seen at the ports by the
  testbench, no test was found that tells them apart from the design,
  and they stay listed.
* The flow's ECO stage counts slew and load misses with OpenSTA's
  counting commands, which miss an SRAM output over its Liberty limit
  (run record "Closure on the second database", section 9). On the
  release database the worst SRAM output carries 62.12 fF against its
  64 fF limit, so nothing was missed there, but a later database can
  carry a miss that the ECO does not repair.
* Hold at the fast corner depends on the ECO's reroute of its own hold
  buffers, which took most of the 0.04 ns repair margin in run 3.
* The everyday sign-off configuration leaves out the kit's extra DRC
  rules. They passed once on the release GDS, in 2 h 27 min (section 3).
* The Liberty models are nominal and carry no derates, and the
  shortest-path arc of each clocked output is marked in a way that
  OpenSTA reads. Other timers were not tried.

The density rules of the kit's DRC were not checked on the block,
because the flow inserts no metal fill and fill is left to the chip.

6 Open items
============

Nothing is open at sign-off. The Liberty check of the views, one of the
project's own checks, fails at s_axis_tlast (28.1 ps) and
s_axis_tuser[11] (27.1 ps) against 20 ps at the slow corner. These
ports, with s_axis_tuser[9] and [10], kept a long-wire buffer from global
placement far from the pin, and the integration datasheet, section 8.4,
tells chip integration what to allow for at them. The fix needs a rebuild
from placement and is not in release 1.0.
