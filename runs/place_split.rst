..
   ===========================================================================
   place_split.rst
   Lane stages split after placed timing
   ===========================================================================

=============================
Multiply-add stages split
=============================

1 What was run
==============

Two placed runs were made with Booth multipliers in synthesis
(SYNTH_ARGS -booth). Both were read at the slow corner with placement
parasitics, 5% derates, 250 ps uncertainty and ideal clocks. The first
(build/flow_booth, RTL of commit 16ad2a4 without the lane's phasor copy)
used repair without the buffer move. The second (build/flow_v2, commit
5e77980 less the record change) had the split lane stages.

2 What was seen
===============

With the chains gone, every violating endpoint of the first run was in a
lane stage that adds two products. The phasor's fan-out from the tracker
to both lanes took about 1 ns:

.. code-block:: text

   u_lane1/rot_i5[24]$_DFFE_PN0P_/D    7.717    8.510   -0.793 (VIOLATED)
   u_lane0/sum_q3[21]$_DFFE_PN0P_/D    7.717    8.100   -0.383 (VIOLATED)
   u_lane0/err_power[28]$_DFFE_PN0P_/D 7.745    8.076   -0.331 (VIOLATED)

The violating endpoints of the first run are counted by register below.

=========================  =========
Registers                  Endpoints
=========================  =========
rot_i5, rot_q5             38
sum_i3, sum_q3             12
err_power                  5
slicer's index             1
=========================  =========

3 Cause and fix
===============

A sum of two 14-bit products with its carry-propagate adder takes about
6.5 ns at the slow corner once placed, more than the 7.7 ns budget less
the wires to and from the multipliers. Each multiply stage now registers
its four products and adds them in the next stage, together with the
rounding and saturation that were there. This costs one lane stage (the
error power moves to L9) and about 100 flops per lane. Each lane also
keeps a registered copy of the phasor beside its multipliers.

In the second run the lanes met timing, and the worst endpoints moved to
the record unit. That unit added both lanes' powers straight from the
lanes at the opposite edges of the die:

.. code-block:: text

   u_record/entry[132]$_DFFE_PN0P_/D   7.749    8.197   -0.448 (VIOLATED)

The record now registers the powers and markers before it adds them.

4 Figures
=========

The table below compares the two runs.

==========================  ===============  ===============
Figure                      Products summed  Products split
==========================  ===============  ===============
Cells after synthesis       58,666           54,865
Worst setup slack (clk)     -0.793 ns        -0.448 ns
Worst endpoint              lane L5          record FIFO
Lane endpoints failing      56               3
Design area (um2)           1,895,704        1,846,267
==========================  ===============  ===============
