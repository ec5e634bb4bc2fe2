..
   ===========================================================================
   runs.rst
   ofdm_evm table of implementation runs
   ===========================================================================

=====================
ofdm_evm flow runs
=====================

Every run below was read at the slow corner (1.08 V, 125 C) with 5%
derates and 250 ps of setup uncertainty. Placement runs use placement
parasitics and ideal clocks; later stages use the built clock tree. Area
is the placed instance area, macros included. A dash marks a figure the
stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - place_first
     - 262c07c
     - placement
     - -0.480
     - -3.77
     - -0.232
     - \-
     - \-
     - 1,938,792
   * - place_rebuffer (record)
     - 16ad2a4
     - placement
     - -0.631
     - -2.21
     - -0.213
     - \-
     - \-
     - 1,918,270
   * - place_booth
     - 16ad2a4
     - placement
     - -0.793
     - -19.35
     - \-
     - \-
     - \-
     - 1,895,704
   * - place_split (record)
     - 5e77980
     - placement
     - -0.019
     - -0.019
     - -0.269
     - \-
     - \-
     - 1,848,813
   * - cts_first
     - 31d5b15
     - clock tree
     - -0.163
     - -2.43
     - 0.080
     - \-
     - \-
     - \-
   * - cts_sram_read (record)
     - 3fe5103
     - clock tree
     - -0.211
     - -2.34
     - 0.080
     - \-
     - \-
     - \-
   * - grt_scan_order (record)
     - 3fe5103
     - global route, stopped
     - \-
     - \-
     - \-
     - 4,991
     - \-
     - \-
   * - frozen_route, placement
     - 4973776
     - placement
     - 0.039
     - 0.000
     - -0.293
     - \-
     - \-
     - 1,845,282
   * - frozen_route, clock tree
     - 4973776
     - clock tree
     - 0.036
     - 0.000
     - 0.080
     - \-
     - \-
     - 1,904,923
   * - frozen_route (record)
     - 4973776
     - global route; detailed route not finished
     - -0.088
     - -0.164
     - -0.046
     - 0
     - 20,192 after the first pass (4e2bb6a)
     - 1,909,667
   * - scan order fixed, placement
     - 4e2bb6a
     - placement
     - 0.038
     - 0.000
     - -0.459
     - \-
     - \-
     - 1,845,358
   * - scan order fixed, clock tree
     - 4e2bb6a
     - clock tree
     - -0.212
     - -0.586
     - 0.080
     - \-
     - \-
     - 1,907,624
   * - scan order fixed, global route
     - 4e2bb6a
     - global route
     - -0.150
     - -3.9
     - \-
     - 0
     - \-
     - \-
   * - first_route, global route
     - e63205c
     - global route
     - -0.167
     - -1.823
     - 0.004
     - 0
     - \-
     - 1,911,520
   * - first_route, sign-off run 1 (record)
     - e63205c, RTL e8f4404
     - GDS, whole sign-off run
     - -0.366
     - -3.64
     - 0.017
     - 0
     - 0
     - 1,912,884
   * - second database, global route
     - fe84ca8
     - global route (maximum RC estimate)
     - -0.285
     - -5.059
     - -0.089
     - 0
     - \-
     - 1,928,729
   * - second database, sign-off run 2 (record)
     - fe84ca8 and 06fea00, RTL e8f4404
     - GDS, sign-off run without rebuilt
     - +0.053
     - 0.000
     - 0.041
     - 0
     - 0
     - 1,930,807
   * - third database, global route
     - 06fea00
     - global route (maximum RC estimate)
     - -0.067
     - -0.504
     - 0.065
     - 0
     - \-
     - 1,928,853
   * - third database, sign-off run 3
     - 06fea00 and f288153, RTL e8f4404
     - GDS, sign-off's layout, timing and deck checks
     - +0.046
     - 0.000
     - 0.007
     - 0
     - 0
     - 1,930,698
   * - release 1.0, global route
     - 6d142fe
     - global route (maximum RC estimate)
     - -0.253
     - -4.104
     - -0.087
     - 0
     - \-
     - 1,928,877
   * - release 1.0, release run (record "Release 1.0 build and run")
     - 6d142fe, read at 773ef78, RTL e8f4404
     - GDS and views, whole sign-off run with --release, SIGNOFF PASS
     - +0.048
     - 0.000
     - 0.029
     - 0
     - 0
     - 1,930,822
   * - release 1.1, global route
     - b537d17
     - global route (maximum RC estimate)
     - -0.071
     - -0.558
     - +0.062
     - 0
     - \-
     - 1,928,799
   * - release 1.1, release run (record "Release 1.1 build and run")
     - b537d17, read at db0de2b, RTL e8f4404
     - GDS and views, whole sign-off run with --release, SIGNOFF PASS
     - +0.054
     - 0.000
     - 0.029
     - 0
     - 0
     - 1,930,110
   * - clock tree trials e1 to e13 (record "Clock-network power and
       latency", section 4)
     - 59bf88b with tree options, on release 1.1's placement
     - clock tree, some to global route
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
   * - release 1.2, first build, global route
     - 6e9ef60
     - global route (maximum RC estimate)
     - -0.058
     - -0.194
     - +0.078
     - 0
     - \-
     - 1,897,952
   * - release 1.2, first build, sign-off (record "Release 1.2 build and
       run", section 3)
     - 6e9ef60, read at ff93bb8, RTL e8f4404
     - GDS and views, whole sign-off run with --record, SIGNOFF PASS
     - +0.100
     - 0.000
     - 0.036
     - 0
     - 0
     - 1,898,816
   * - sink-move trials (record "Clock-network power and latency",
       section 6.3)
     - 8e11d71 with the tree-stage step, on the placement of 8e11d71
     - global route
     - -0.044, -0.066
     - -0.224, -0.213
     - +0.077, +0.080
     - 0
     - \-
     - \-
   * - release 1.2, global route
     - d312a10
     - global route (maximum RC estimate)
     - -0.066
     - -0.213
     - +0.080
     - 0
     - \-
     - 1,898,122
   * - release 1.2, release run (record "Release 1.2 build and run")
     - d312a10 and 6bee666, read at 0d7c1ac, RTL e8f4404
     - GDS and views, whole sign-off run with --release, SIGNOFF PASS
     - +0.063
     - 0.000
     - 0.051
     - 0
     - 0
     - 1,899,100
   * - release 1.3, registered TDATA (record "Release 1.3 build and run",
       section 2)
     - 02598d8
     - global route, stopped by GRT-0116 after the repair
     - \-
     - \-
     - \-
     - congestion
     - \-
     - 1,909,640
   * - release 1.3, first build (record "Release 1.3 build and run",
       section 2)
     - 7e0eae5
     - final database; make flow-timing read recovery at -6.260 ns, stopped
     - +0.088
     - 0.000
     - +0.044
     - 0
     - 0
     - 1,907,552
   * - release 1.3, global route
     - 1296c0e
     - global route (maximum RC estimate)
     - -0.015
     - -0.030
     - +0.070
     - 0
     - \-
     - 1,904,344
   * - release 1.3, release run (record "Release 1.3 build and run")
     - 1296c0e, read at 27eba4d
     - GDS and views, whole sign-off run with --release, SIGNOFF PASS
     - +0.117
     - 0.000
     - 0.041
     - 0
     - 0
     - 1,905,064
   * - release 1.4, global route
     - 78e5212
     - global route (maximum RC estimate)
     - -0.094
     - -0.534
     - +0.080
     - 0
     - \-
     - 1,902,297
   * - release 1.4, release run (record "Release 1.4 build and run")
     - 78e5212, read at 6b2e6d6
     - GDS and views, whole sign-off run with --release, SIGNOFF PASS
     - +0.126
     - 0.000
     - 0.050
     - 0
     - 0
     - 1,903,114
   * - pin diodes, first build (record "Release 1.5 build and run")
     - 2bc44ad without its ECO change, 5_1 onward
     - GDS; strict antenna check on the GDS, no item
     - -0.007
     - -0.007
     - 0.045
     - 0
     - 0
     - \-
   * - release 1.5, release run (record "Release 1.5 build and run")
     - 2bc44ad (5_3 onward) on the a47557f build, read at a90db92
     - GDS and views, whole sign-off run with --release, SIGNOFF PASS
     - +0.119
     - 0.000
     - 0.045
     - 0
     - 0
     - 1,916,551
   * - release 1.5, clean rebuild (record "Release 1.5 build and run", section 7)
     - dd11960, every stage from synthesis
     - GDS and views, ``make signoff``, SIGNOFF PASS and every own check
     - +0.119
     - 0.000
     - 0.045
     - 0
     - 0
     - about 1,916,550 (cells 8.5321e5 in the report)

The records of the runs that decided something are listed below, with
the record of the project's own checks failing on bad inputs.

=======================================  ==================
Record                                   File
=======================================  ==================
Placement with repair chains             place_rebuffer.rst
Multiply-add stages split                place_split.rst
First clock tree                         cts_sram_read.rst
Global route of the first tree           grt_scan_order.rst
Frozen RTL through global routing        frozen_route.rst
First routed database, ECO and GDS       first_route.rst
Own checks failing on bad inputs         own_checks.rst
Idle and sustained power                 idle_power.rst
Closure on the second database           closure.rst
Release 1.0 build and run                release_1_0.rst
Release 1.1 build and run                release_1_1.rst
Clock-network power and latency          clock_power.rst
Release 1.2 build and run                release_1_2.rst
Release 1.3 build and run                release_1_3.rst
Release 1.4 build and run                release_1_4.rst
Release 1.5 build and run                release_1_5.rst
=======================================  ==================

runs/signoff.csv is written by ``signoff run signoff/ofdm_evm.toml
--record`` and holds the figures that sign-off's record check compares
against. The current one is from the record run on the release 1.3 build
at commit 2b0e36a (record "Release 1.3 build and run"), and the release
1.4 and 1.5 runs passed their record checks against it; the one before
came from the record run on the release 1.2 build. The runs of commits 4e2bb6a and 4973776 were
made in build/flow_v3 and build/flow_v4.
