Runs
====

Each row is one run of the flow with the functional constraints. Up to detailed
placement, timing is read at the slow corner (1.08 V, 125 C) with ideal clocks, so hold
is reported but not repaired. From the clock tree on, setup is read at the slow corner
and hold at the worse of slow and fast, with propagated clocks. The last row is
sign-off's own reading of the routed database, with extracted parasitics, in the
functional mode (in :doc:`first_pass` the shift mode's worst were -4.345 ns setup and
-3.241 ns hold, in :doc:`second_pass` -4.718 ns setup).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Placed area (um2)
     - Utilization
   * - :doc:`place_bringup`
     - bring-up core
     - detailed placement
     - -0.144
     - -0.310
     - -0.295
     - not run
     - not run
     - 818,596
     - 34.5%
   * - :doc:`place_first` (before)
     - full RTL
     - detailed placement
     - -13.141
     - -13.445
     - -0.408
     - not run
     - not run
     - 1,376,597
     - 49.6%
   * - :doc:`place_first` (after)
     - full RTL
     - detailed placement
     - -0.090
     - -0.340
     - -0.408
     - not run
     - not run
     - 1,376,597
     - 49.6%
   * - :doc:`place_fences` (before)
     - full RTL, 6 taps
     - detailed placement
     - -0.062
     - -0.345
     - -0.435
     - not run
     - not run
     - 1,300,798
     - 49.7%
   * - :doc:`place_fences` (after)
     - full RTL, 6 taps
     - detailed placement
     - -0.016
     - -0.122
     - -0.452
     - not run
     - not run
     - 1,310,164
     - 50.1%
   * - :doc:`clock_tree`
     - full RTL, 6 taps
     - clock tree and repair
     - +0.052
     - 0
     - +0.010
     - not run
     - not run
     - 1,401,448
     - 51%
   * - :doc:`route_first` (global route)
     - full RTL, 6 taps
     - global route, repaired
     - -0.502
     - -7.742
     - -0.229
     - 0
     - not run
     - 1,479,618
     - 54%
   * - :doc:`route_first` (detailed route)
     - full RTL, 6 taps
     - detailed route, GDS
     - not read
     - not read
     - not read
     - 0
     - 0 (router)
     - 1,479,618
     - 54%
   * - :doc:`first_pass`
     - full RTL, 6 taps
     - sign-off
     - -1.255
     - -18.55
     - -0.017
     - 0
     - 40 (density)
     - 1,479,618
     - 54.2%
   * - :doc:`second_pass` (global route)
     - full RTL, 6 taps
     - global route, repaired
     - -0.227
     - -2.348
     - -0.092
     - 0
     - not run
     - 1,415,280
     - 52%
   * - :doc:`second_pass`
     - full RTL, 6 taps
     - sign-off
     - -1.955
     - -18.06
     - -0.068
     - 0
     - 489 (density, fill spacing)
     - 1,415,280
     - 52.1%
   * - :doc:`third_pass` (global route)
     - full RTL, 6 taps
     - global route, repaired
     - -0.187
     - -0.215
     - +0.009
     - 0
     - not run
     - 1,430,542
     - 52%
   * - :doc:`third_pass`
     - full RTL, 6 taps
     - ECO, sign-off
     - -0.587
     - -3.798
     - met
     - 0
     - 1 (M2.j density)
     - 1,430,886
     - 54.4%
   * - :doc:`fourth_pass` (``flow_g``, global route)
     - one-hot read select
     - global route, repaired
     - +0.031
     - 0
     - -0.298
     - 0
     - not run
     - 1,432,363
     - 52.29%
   * - :doc:`fourth_pass` (``flow_h``)
     - one-hot read select
     - ECO, sign-off timing
     - -0.702
     - -3.904
     - -0.053 (lane window)
     - 0
     - not run
     - 1,424,664
     - 52.01%
   * - :doc:`fourth_pass` (``flow_j``)
     - one-hot read select
     - ECO, sign-off timing
     - -0.370
     - -2.561
     - +0.028
     - 0
     - not run
     - 1,427,562
     - 52.12%
   * - :doc:`release`
     - one-hot read select
     - sign-off, clean clone
     - -0.605
     - -1.153
     - -0.004 (lane window)
     - 0
     - 0
     - 1,429,035
     - 52.17%
   * - :doc:`fifth_pass` (``flow_l``)
     - one-hot read select
     - two-pass ECO, sign-off's extraction in the flow
     - +0.090
     - 0
     - -0.009 (lane window, before the trim)
     - 0
     - not run
     - 1,426,366
     - 52.07%
   * - :doc:`release_1_1`
     - one-hot read select
     - sign-off, clean clone
     - +0.090
     - 0
     - -0.001 (lane window, lane B at typical)
     - 0
     - 0
     - 1,426,363
     - 52.07%
   * - :doc:`sixth_pass` (``trial_m``)
     - one-hot read select
     - lane trim with the lane wire step on release 1.1's ECO database
     - +0.090
     - 0
     - +0.002 (lane window, lane A hold at slow)
     - 0
     - not run
     - not read
     - not read
   * - :doc:`release_1_2`
     - one-hot read select
     - sign-off, clean clone
     - +0.090
     - 0
     - +0.002 (lane window, lane A hold at slow)
     - 0
     - 0
     - 1,426,358
     - 52.07%
   * - :doc:`eco1_first_pass` (route before the fix round)
     - ECO 1 patch
     - ECO stages to the first routing, on release 1.2's database
     - -0.571
     - -2.681
     - -0.022 (rise_q to pair_first_q at fast)
     - 0
     - not run
     - not read
     - not read
   * - :doc:`eco1_first_pass`
     - ECO 1 patch
     - ECO stages with the fix round, sign-off of ``dunstable_eco1`` in the working tree
     - +0.028
     - 0
     - +0.002 (lane window, lane A hold at slow)
     - 0
     - 0
     - not read
     - 52.43%
   * - :doc:`release_1_3`
     - ECO 1 patch
     - sign-off of both levels, clean clone
     - +0.028
     - 0
     - +0.002 (lane window, lane A hold at slow)
     - 0
     - 0
     - 1,436,156
     - 52.43%
   * - :doc:`eco2_first_pass` (route before the fix round)
     - ECO 2 patch
     - ECO 2 stages to the first routing, on ECO 1's database
     - -0.111
     - -0.111
     - +0.076 (fast)
     - 0
     - not run
     - not read
     - not read
   * - :doc:`eco2_first_pass`
     - ECO 2 patch
     - ECO 2 stages with the fix round, sign-off of ``dunstable_eco2`` in the working tree
     - +0.027
     - 0
     - +0.002 (lane window, lane A hold at slow)
     - 0
     - 0
     - not read
     - 52.4900%
   * - :doc:`release_1_4`
     - ECO 2 patch
     - sign-off of the three levels, clean clone
     - +0.027
     - 0
     - +0.002 (lane window, lane A hold at slow)
     - 0
     - 0
     - 1,437,761
     - 52.4900%
   * - :doc:`release_1_5_first_pass`
     - release 1.5 sources
     - flow to GDS in a working clone, own scripts
     - +0.058
     - 0
     - +0.080 (registers; lane window -0.015, the lane trim's reading)
     - not read
     - not read
     - 1,436,988
     - 52.4618%
   * - :doc:`release_1_5_second_pass`
     - release 1.5 sources, N/H abort
     - sign-off, clean clone
     - +0.006
     - 0
     - +0.0018 (lane window, lane A hold at slow)
     - 0
     - 0
     - 1,440,524
     - 52.5909%
   * - :doc:`release_1_5_third_pass`
     - release 1.5 sources, ``lms_busy`` hold
     - sign-off, clean clone (core ring breaks TM2.bR)
     - +0.115
     - 0
     - +0.0007 (lane window, lane B hold at slow)
     - 0
     - 0
     - 1,419,491
     - 51.8230%
   * - :doc:`release_1_5`
     - release 1.5 sources, core ring rails 5 um apart
     - sign-off, clean clone, SIGNOFF PASS
     - +0.132 (lane window: lane B setup +0.0006 at typical)
     - 0
     - +0.0007 (lane window, lane B hold at slow)
     - 0
     - 0
     - 1,419,446
     - 51.8213%
