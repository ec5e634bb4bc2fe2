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

2 Release 1.1
=============

2.1 Contents
------------

Release 1.1 is commit db0de2b. Its build is that of commit b537d17, made
once from a clean clone by ``make signoff``, and commit db0de2b adds only
the views of that build. The release holds the RTL and its testbench,
the constraints of both modes, the flow and sign-off configuration, and
the hand-off views, which are listed in the integration datasheet,
section 8. The run record "Release 1.1 build and run" gives the build
and both sign-off runs in full.

2.2 Changes from release 1.0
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

2.3 Sign-off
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

2.4 Figures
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

2.5 Listed weaknesses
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

2.6 Open items
--------------

Nothing is open at sign-off or in the project's own checks.

3 Release 1.0
=============

Release 1.0 was commit 773ef78, with the build of commit 6d142fe. Its
release run ended ``SIGNOFF PASS ofdm_evm: 31 passed``, with setup
+0.048 ns, hold +0.029 ns, an idle ratio of 10.72% and the kit's extra
DRC rules passed on its GDS in 2 h 27 min. One own check failed: the
Liberty views were 28.1 ps (s_axis_tlast) and 27.1 ps (s_axis_tuser[11])
from the block's own timing at the slow corner, against 20 ps, which
release 1.1 mends (section 2.2). The run record "Release 1.0 build and
run" gives that release in full.
