Release 1.2
===========

The record run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 64ff8fc,
started at 20:54 and ended at 23:07, with nothing pulled into the clone while it ran.
:doc:`sixth_pass` has the causes and the trials behind it. The RTL is release 1.0's.

Flow
----

Every stage up to the ECO built the same database as release 1.1 (``5_2_route.odb`` and
``5_3_eco_1.odb`` byte for byte)::

    tree built slow: setup wns -0.515 tns -2.938, hold wns -0.581 tns -17.231
    global route slow: setup wns -1.147 tns -24.196, hold wns -0.177 tns -0.207
    routed slow: setup wns -0.282 tns -0.621, hold wns -0.104 tns -0.204
    after eco_1 slow: setup wns 0.102 tns 0.000, hold wns -0.144 tns -0.260
    after eco slow: setup wns 0.090 tns 0.000, hold wns 0.129 tns 0.000
    after eco fast: setup wns 2.271 tns 0.000, hold wns 0.078 tns 0.000

The lane trim (``build/flow/reports/lane_trim.rpt``) kept its first round, as in release 1.1,
and then the lane wire step::

    # round 1: lane a -0.008928 -> 0.002146 ns, lane b -0.001030 -> -0.001031 ns; kept
    # lane wire: lane b -0.001031 -> 0.004293 ns, lane a 0.002146 -> 0.002146 ns; kept

The clock ECO removed one buffer::

    clock eco: clkbuf_trunk_456170 removed, u_core.u_dac_fifo.read_alive_q$_DFF_PN0_/CLK onto clknet_4_14_1_u_core.dco_clk
    clock eco: idle _75643__5816 (sg13g2_inv_1) removed
    after 5_5_clock_eco slow: setup wns 0.090 tns 0.000, hold wns 0.129 tns 0.000
    after 5_5_clock_eco fast: setup wns 2.271 tns 0.000, hold wns 0.078 tns 0.000

Own checks
----------

Clock insertion and skew on ``6_final`` with the flow's extraction (the sign-off's SPEF), ns:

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
     - 4,492
     - 2.446 / 2.954
     - 0.509
     - 1.013 / 1.326
     - 0.313
     - 3.5, 0.6
   * - DCO rise
     - 60
     - 1.899 / 2.380
     - 0.481
     - 0.804 / 1.031
     - 0.227
     - 3.5, 0.5
   * - DCO fall
     - 3
     - 2.777 / 2.883
     - 0.106
     - 1.158 / 1.227
     - 0.069
     - 3.5, 0.5
   * - MON_CLK rise
     - 290
     - 2.336 / 2.748
     - 0.412
     - 0.916 / 1.180
     - 0.264
     - 3.5, 0.5
   * - MON_CLK fall
     - 12
     - 2.433 / 2.467
     - 0.034
     - 0.961 / 0.983
     - 0.021
     - 3.5, 0.5
   * - SCK rise
     - 148
     - 2.107 / 2.399
     - 0.292
     - 0.859 / 0.991
     - 0.132
     - skew 0.5

The clock report also failed as it must on its three bad inputs (``clock-report-bad``). Scan shift
through every chain and the four-state reset passed on the placed and on the routed netlist, the
placed utilization read 48.25% (3.75 points under the target, before the tree) and the routed
one 52.07%, inside its band. The board's lane table (``build/flow/reports/pad_spread.rst``) has
both lanes inside the +-0.55 ns window: at slow lane A -0.548 / +0.531 ns and lane B
-0.545 / +0.542 ns, at fast lane A -0.193 / +0.501 ns and lane B -0.209 / +0.494 ns.

Sign-off
--------

::

    PASS  lock, design, size, placement, structure, antenna, equiv, grid, parasitics,
          electrical, slack, bench, corners, crossings, clocks, exceptions, sdc, constrained,
          macros, coverage, routing, lvs, gatesim, power, ir, rtl, mutants, drc, goals
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dunstable: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup reads +0.090 ns at slow (``u_csr.reset_q[2]`` into ``rd_bin_q[0]``), +2.466 ns at
typical and +2.271 ns at fast; hold +0.129, +0.102 and +0.078 ns; shift-mode hold +0.018 ns at
slow. The lane window reads +0.0084 / +0.0021 ns (setup / hold) at slow, +0.0072 / +0.228 ns at
typical and +0.049 / +0.341 ns at fast, the worst setup at slow on ``lane_b_d[0]`` and every other
worst on lane A. No pin is over its slew, capacitance or fanout limit, and the clock slew at
typical is 112 ps. IR drop is 0.061% on VDD and 0.085% on VSS at 66.3 mW; DRC ran 862 rules
with no marker, and LVS, equivalence (4,980 registers) and gate-level simulation pass. Coverage
is 98.2% of lines and 98.2% of branches, and 27 of 30 and 20 of 20 mutants are caught; the three
survivors are those listed in the README. ``make views``, ``make -C views docs`` and
``make layout-png`` then ran in the same clone.
