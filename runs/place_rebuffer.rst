..
   ===========================================================================
   place_rebuffer.rst
   Placed timing lost to chains of repair buffers
   ===========================================================================

================================
Placement with repair chains
================================

1 What was run
==============

The flow ran synthesis (two lanes, 62,483 cells) through detailed
placement, with timing repair after legalization. The report was read at
the slow corner with placement parasitics and ideal clocks. The run
folder was build/flow at commit 262c07c.

2 What was seen
===============

The worst setup path went from the tracker's phasor register through a
lane's derotation multiplier. Of its 8.47 ns, about 2 ns were twenty
single-input buffers in a row. All were named rebuffer and had been
inserted by the setup repair itself:

.. code-block:: text

   0.099    3.568 v u_lane1/rebuffer35059/X (sg13g2_buf_1)
   0.099    3.667 v u_lane1/rebuffer35058/X (sg13g2_buf_1)
   ...
   0.095    7.912 ^ u_lane1/rebuffer35061/X (sg13g2_buf_1)
                                    -0.759   slack (VIOLATED)

A trial synthesis with Booth multipliers showed the same pattern, with a
chain of 35 buffers (3.8 ns) on a Y W product.

3 Cause and fix
===============

The buffer move of the placement repair builds these chains on side
paths and then fails on them. The trial removed every rebuffer cell whose
neighbours were also rebuffer cells and repaired again with sizing, pin
swaps and cloning only. That script was never committed, and the
committed placement stage runs the stock repair, so the figures below
hold for this trial alone.

4 Figures
=========

The table below compares the worst setup slack before and after the
change, on the same netlist.

==========================  ===========  ===========
Figure                      Before       After
==========================  ===========  ===========
Worst setup slack (clk)     -0.759 ns    -0.631 ns
Total negative slack        -18.4 ns     -2.2 ns
Buffers removed             0            206
==========================  ===========  ===========
