..
   ===========================================================================
   frozen_route.rst
   Frozen RTL from synthesis to detailed routing
   ===========================================================================

=====================================
Frozen RTL through global routing
=====================================

1 What was run
==============

The flow ran the RTL of commit 4973776 with the settings of commit
e5ae91b (Booth multipliers, state machines kept, outline fixed) from
synthesis to detailed routing in build/flow_v4, on eight threads. A run
of the previous commit (build/flow_v3) went the same way twenty minutes
ahead. Placement, clock tree and global routing were read at the slow
corner for setup and the fast corner for hold.

2 What was seen
===============

Timing closed at placement and after the clock tree, and global routing
left no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          421213        130077           30.88%             0 /  0 /  0
   Metal3          499076        176885           35.44%             0 /  0 /  0
   Metal4          422670         20949            4.96%             0 /  0 /  0
   Metal5          506443         31902            6.30%             0 /  0 /  0
   Total          1849402        359813           19.46%             0 /  0 /  0
   worst slack max -0.088
   worst slack min -0.046

Sign-off's checks that need no routing passed on the global-route
database (equiv, structure, crossings, size, coverage, mutants), except
rtl. That check found 28 ingress registers whose next states did not
match the RTL, because synthesis had recoded two state machines to
one-hot:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 994 s
           fail registers: 28 of 4262 registers' next states differ from the RTL:
           u_ingress.mode[1], u_ingress.beat_last_pilot, u_ingress.beat_pilot, ...

The state registers now carry fsm_encoding none (commit e8f4404).

The worst setup paths after global routing are the estimate SRAM reads
into the coefficient pass (-0.088 and -0.050 ns) and a slicer decision
(-0.027 ns). The worst hold is at the fast corner, -0.046 ns.

Detailed routing is slow. The first route left 401,720 violations, and
the first optimization pass of the earlier run took 20 minutes and left
20,192, almost all on Metal2:

.. code-block:: text

   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4
   Metal Spacing        0      0   5331      0     94      0      4
   Recheck            114      0   4028      0   1809      0    318
   Short                0    121   6644     75   1244      4     11

3 Cause and next step
=====================

Metal2 and Metal3 carry most of the demand (31% and 35%, against 5% and
6% on Metal4 and Metal5) and the pin access of every cell. The decaps
now fill every gap beside the cells' pins.

The next run sets the global-route adjustment by layer (more on Metal2
and Metal3, less above) to move wires up. It inserts decaps by target
capacitance instead of filling every gap. The routed database, the GDS
and the whole sign-off run have not been reached yet.

4 Figures
=========

The table below gives the frozen run by stage.

==========================  =============  ===========  ===========
Figure                      Placement      Clock tree   Global route
==========================  =============  ===========  ===========
Worst setup slack (clk)     0.039 ns       0.036 ns     -0.088 ns
Total negative slack        0.000 ns       0.000 ns     -0.164 ns
Worst hold slack            -0.293 ns      0.080 ns     -0.046 ns
Overflow                    \-             \-           0
Design area (um2)           1,845,282      1,904,923    1,909,667
==========================  =============  ===========  ===========

Of the about 410 timed SRAM inputs, 30 took a hold buffer, among 894
hold buffers in the design, most of them on scan shift paths.
