Runs
====

Each row is one run of ``make -C flow place check`` at the slow corner
(1.08 V, 125 C) with the functional constraints. Placed timing uses ideal clocks,
so hold is reported but not repaired yet. No run has reached global routing, so
overflow and DRC count are not measured.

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
