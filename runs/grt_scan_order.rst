..
   ===========================================================================
   grt_scan_order.rst
   Global route overflow from scan links over the SRAMs
   ===========================================================================

==================================
Global route of the first tree
==================================

1 What was run
==============

The flow's global route on the clock-tree database of commit 3fe5103
(build/flow) ran its 50 extra iterations twice without clearing the
overflow, and was stopped. A probe with three congestion iterations was
run on the same database (build/exp/grt_probe).

2 What was seen
===============

The probe reported the layer usage and overflow below.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          421213        170129           40.39%             1 /  2 / 2036
   Metal3          499076        192797           38.63%             6 /  0 / 34
   Metal4          422670        107791           25.50%             0 /  4 / 2890
   Metal5          506443         56720           11.20%             5 /  0 / 31
   Total          1849402        527437           28.52%            12 /  6 / 4991

Usage was low, but 4,703 of the 4,991 overflows were on vertical tracks
in cells of zero capacity, over the east column of histogram SRAMs
(x 1,600 to 2,200 um). Each of the nets there crossed one macro from
north to south, across 31 cells of 7.2 um. Every one was a scan link,
such as the one below.

.. code-block:: text

   NET u_record/entry\[28\]
      u_raster1/older_data\[22\]$_DFF_PN0_   SCD    1997.8   1239.8
      u_record/entry\[28\]$_DFFE_PN0P_       Q      1994.4    672.8

3 Cause and fix
===============

The SRAMs block Metal2 and Metal4, and Metal5 runs east to west, so no
signal can cross a macro from north to south. The scan stitch sorted
the chain heads with the column as the primary key, so chains ran north
to south through the die, linking flops on both sides of each macro. The
sort now takes the row first (flow/scan_stitch.tcl), and chains run east
to west within bands of about 40 um.

4 Figures
=========

The table below compares the probe with the first global route after the
change of scan order. The probe ran three congestion iterations and the
later run the flow's 50.

================================  ================  ================
Figure                            3fe5103, probe    4e2bb6a
================================  ================  ================
Total overflow                    4,991             0
Overflow over the east SRAMs      4,703             0
================================  ================  ================
