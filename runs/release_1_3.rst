Release 1.3
===========

The record run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 6f4c493,
started at 08:35 and ended at 12:59 (4 h 23 min, exit 0), with nothing pulled into the clone while it ran. It rebuilt
release 1.2 from the frozen sources, signed it off, made ECO 1 on its database and signed that off.
:doc:`eco1_first_pass` has the ECO's development and the cause of its fix round.

Release 1.2 part
----------------

Every stage built the same database as release 1.2: ``6_final.odb`` and the synthesized netlist are
byte for byte those of the working build behind ``runs/release_1_2.rst``, and every stage log line
(tree, routing, ECO, lane trim, clock ECO) reads as it did there::

    after 5_5_clock_eco slow: setup wns 0.090 tns 0.000, hold wns 0.129 tns 0.000
    after 5_5_clock_eco fast: setup wns 2.271 tns 0.000, hold wns 0.078 tns 0.000

The own scripts passed as in release 1.2 (clock insertion and skew with the sign-off's extraction,
the clock report's three bad inputs, scan shift and the four-state reset on the placed and routed
netlists, utilization 52.07%, the board's lane table at slow and fast), and the sign-off read::

    SIGNOFF PASS dunstable: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

ECO 1
-----

The ECO stages ran from 11:19 to 11:59 on that database, and each saved database is byte for
byte the one of the development run (``eco1_final.odb`` included). The stage readings::

    placed (cones) slow:     setup wns 0.102, hold wns -0.052
    routed, before the fix:  setup wns -0.571 tns -2.681 (slow), hold wns -0.022 (fast)
    fix round 1 slow:        setup wns 0.036 tns 0.000, hold wns 0.072
    hold rounds fast:        hold wns 0.070
    shift fix slow:          setup wns 0.057, hold wns -0.019 -> 0.018 -> 0.074

Clock insertion and skew on ``eco1_final`` with its own extraction, ns:

.. list-table::
   :header-rows: 1

   * - Clock, edge
     - Sinks
     - Slow min / max
     - Slow skew
     - Fast min / max
     - Fast skew
     - Limits
   * - CORE_CLK rise
     - 4,529
     - 2.446 / 2.967
     - 0.521
     - 1.013 / 1.332
     - 0.319
     - 3.5, 0.6
   * - DCO rise
     - 61
     - 1.903 / 2.396
     - 0.494
     - 0.806 / 1.039
     - 0.232
     - 3.5, 0.5
   * - DCO fall
     - 3
     - 2.781 / 2.887
     - 0.107
     - 1.160 / 1.230
     - 0.070
     - 3.5, 0.5
   * - MON_CLK rise
     - 307
     - 2.364 / 2.809
     - 0.445
     - 0.925 / 1.224
     - 0.299
     - 3.5, 0.5
   * - MON_CLK fall
     - 14
     - 2.447 / 2.485
     - 0.038
     - 0.971 / 0.997
     - 0.026
     - 3.5, 0.5
   * - SCK rise
     - 148
     - 2.107 / 2.401
     - 0.294
     - 0.859 / 0.991
     - 0.133
     - skew 0.5

Utilization read 52.43%, inside its band. Scan shift passed through the four chains (1,264, 1,250,
1,272 and 1,251 flops), and the four-state reset on the ECO's RTL, its synthesized netlist and the
routed netlist. The board's lane table from the ECO level's own extraction has both lanes
inside the +-0.55 ns window, as in release 1.2 (at slow lane A -0.548 / +0.531 ns and lane B
-0.545 / +0.542 ns, at fast lane A -0.193 / +0.501 ns and lane B -0.209 / +0.494 ns). The table
of the lane window at every corner beside release 1.2's (``make -C eco lanes-final``) did not come
out of this run: its script found no release figures, since the clean build had never made them,
and the failure inside a pipe to ``tee`` did not fail the step. Commit cbfc592 makes the release's
figures first and fails such a pipe; the table was then made in the same clone (below). The
sign-off's own slack check reads the same lane windows at every corner in this run.

Sign-off of ``dunstable_eco1``::

    PASS  lock, design, size, structure, placement, crossings, parasitics, electrical, slack,
          corners, frozen, equiv, clocks, sdc, exceptions, constrained, grid, coverage, routing,
          antenna, macros, bench, gatesim, power, ir, lvs, rtl, mutants, drc, goals
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dunstable_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Setup reads +0.028 ns at slow (the drive-capture memory's read into ``drv_word[24]``), +2.482 ns
at typical and +2.281 ns at fast; hold +0.095, +0.095 and +0.076 ns; shift-mode hold +0.095,
+0.083 and +0.076 ns, up from release 1.2's +0.018 ns at slow, since the ECO's wait logic replaced
the ``arm_delay_q`` to ``wait_count_q`` path. The lane window reads +0.0084 / +0.0021 ns (setup /
hold) at slow, +0.0072 / +0.228 ns at typical and +0.049 / +0.341 ns at fast, release 1.2's
figures. No pin is over its slew, capacitance or fanout limit, and the clock slew at typical is
113 ps. IR drop is 0.061% on VDD and 0.087% on VSS at 66.9 mW. DRC ran 862 rules with no marker;
LVS, equivalence with the patched netlist (5,037 registers) and the 24 gate-level runs pass.
The crossings check passed 16 of 16, the light toggle's two synchronizers among them. Coverage of
the patched RTL is 98.4% of lines and 98.4% of branches, 27 of 30 and 20 of 20 mutants are
caught, and the three survivors are release 1.2's. The bench's spread figures are 9.6 ns at 50%
MON_CLK duty and 10.6 ns at 45/55.

The frozen check kept ports, pins, pin order, outline and placement, with 190 changes allowed by
``frozen.except`` (the swept gates) and none of its names unmatched. The ECO's goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Measured
   * - cells added
     - 1,000
     - 740
   * - cells removed
     - 250
     - 190
   * - cells resized
     - 200
     - 4
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 3,000
     - 1,534

Release 1.2's spread
--------------------

``make eco-spread-release`` ran the patched bench's two spread runs on the release 1.2 RTL in the
same run::

    PASS  bench        8 of 8 items passed, 912 s
    figures: bench_light_spread_ns=27.9 bench_light_spread_duty45_ns=27.9

That is one core period and one MON_CLK cycle, against 9.6 ns and 10.6 ns on the ECO's RTL.

After the run
-------------

The run rewrote ``runs/signoff.csv`` with the same figures as the committed file, so the file
did not change. ``make signoff`` exited 0, although the lane table above had failed inside it.
Then, in the same clone:

* ``make -C eco lanes-final`` at commit 6f4c493 stopped on the same missing file, and at commit cbfc592 made
  the release table first and then the ECO's. Both lanes are unchanged at every corner::

      lane  corner   setup ps   hold ps  release setup  release hold
      A     slow         18.6       2.1           18.6           2.1
      B     slow          8.4       4.6            8.4           4.6
      A     typ           7.2     235.7            7.2         235.7
      B     typ           8.3     227.7            8.3         227.7
      A     fast         48.5     357.0           48.5         357.0
      B     fast         56.4     341.2           56.4         341.2

* ``make views`` and ``make views-docs VIEWS_RUN="release 1.3 run, commit 6f4c493"`` wrote the
  hand-off views of the ECO database (GDS, LEF, Liberty at three corners, the scan and LVS
  netlists, SPEF, SDC by mode, the scan chain table and pinout, each checked non-empty) and the
  pinout and data sheet in ``doc/``. Against release 1.2 most rows of the data sheet move by
  0.01 ns. The ADC hold at ``mon_d`` needs 2.35 ns at slow (2.29 ns before), 0.15 ns of margin.
  The ``mon_clk`` duty cycle that the chip takes at slow narrowed from 24.8 to 90.3% to 25.5 to
  71.2%, since the ECO's falling-edge light synchronizer and record paths get half a cycle, and the
  shortest ``mon_clk`` period met rose from 12.13 to 12.61 ns, both far from the 50% and 20 ns
  that the ADC clock runs at.
* The picture ``runs/layout.png`` was drawn from ``build/eco1/eco1_final.gds`` with the command
  of ``make layout-png``.
* ``doc/lane_spread.rst`` is the board's lane table of the ECO database from this run
  (``build/eco1/reports/pad_spread.rst``).
