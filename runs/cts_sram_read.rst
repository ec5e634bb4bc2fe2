..
   ===========================================================================
   cts_sram_read.rst
   SRAM read paths after the first clock tree
   ===========================================================================

====================
First clock tree
====================

1 What was run
==============

The flow's clock tree stage ran on the placed database of commit
3fe5103 (build/flow). Timing was read at the slow corner with placement
parasitics and the propagated tree.

2 What was seen
===============

The worst setup path ran from the coefficient SRAM into the lane's
coefficient register. The macro's clock arrived 0.79 ns after the
register's, and the register had an enable mux in front:

.. code-block:: text

   2.713    2.713   clock network delay (propagated)
   6.826    9.539 ^ coef_odd/u_macro/A_DOUT[16]
   0.091    9.631 v u_lane1/_11814_/Y (sg13g2_nor2_2)
   0.160    9.791 v u_lane1/place15964/X (sg13g2_buf_8)
   0.120    9.911 ^ u_lane1/_11815_/Y (sg13g2_a21oi_2)
   1.927   10.260   clock network delay (propagated)
                    -0.211   slack (VIOLATED)

The tree's insertion delay ran from 0.82 ns at the clock gates to
2.58 ns at the far registers.

3 Cause and fix
===============

A read leaves about 1 ns of the period, so any logic or clock skew in
front of the capture register uses up the margin. The lane now captures
the coefficient word every cycle with no enable. The coefficient pass
registers both estimate SRAM outputs before it chooses the slot (commit
f48caf3). The other SRAM readers already captured their words with no
logic in front.

4 Figures
=========

The table below compares the clock-tree runs of commits 3fe5103 and
4e2bb6a.

==========================  ============  ============
Figure                      3fe5103       4e2bb6a
==========================  ============  ============
Worst setup slack (clk)     -0.211 ns     -0.212 ns
Total negative slack        -2.335 ns     -0.586 ns
Worst hold slack            0.080 ns      0.080 ns
==========================  ============  ============

The worst path of the second run was no longer an SRAM read.
