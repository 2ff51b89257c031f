Release 1.1
===========

The record run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone, started at commit
5e2803f. Commit ff03929, which changes only the lane trim stage (``flow/lane_trim.py``,
``flow/lane_trim_run.sh``, ``flow/lane_trim_measure.tcl``: the data taps back as knobs in a
lane's first round), was pulled into the clone while its ECO was running, before the trim stage
started. No input of an earlier stage differs between the two commits, so the whole database is
the one that ff03929 builds, and release 1.1 is declared at that commit. :doc:`fifth_pass` has
the causes and the trials behind it.

Flow
----

The flow's figures after routing come from its extraction, which is now the sign-off's
(``flow/rc.tcl``)::

    tree built slow: setup wns -0.515 tns -2.938, hold wns -0.581 tns -17.231
    [INFO RSZ-0032] Inserted 243 hold buffers.
    4_3_shift_hold: [INFO RSZ-0032] Inserted 46 hold buffers.
    global route slow: setup wns -1.147 tns -24.196, hold wns -0.177 tns -0.207
    repaired slow: setup wns -0.089 tns -0.111, hold wns -0.169 tns -0.191
    routed slow: setup wns -0.282 tns -0.621, hold wns -0.104 tns -0.204
    eco: 184 drivers of long nets and memory inputs buffered, 2 of them on failing paths
    after eco_1 slow: setup wns 0.102 tns 0.000, hold wns -0.144 tns -0.260
    after eco slow: setup wns 0.090 tns 0.000, hold wns 0.129 tns 0.000
    after eco fast: setup wns 2.271 tns 0.000, hold wns 0.078 tns 0.000

413 hold buffers went in (694 in release 1.0). The lane trim (``build/flow/reports/lane_trim.rpt``)
kept its first round, which took lane A from -8.9 to +2.1 ps; its three other rounds were dropped
(lane B twice, lane A once), since routing moved their bits 4 to 12 ps from the prediction. The
routed utilization is 52.07% (``make -C checks utilization`` with ``UTIL_ROUTED=1``).

Sign-off
--------

::

    PASS  lock, design, size, structure, placement, antenna, crossings, equiv, grid, parasitics,
          corners, clocks, sdc, exceptions, bench, macros, constrained, coverage, routing,
          gatesim, power, lvs, ir, rtl, mutants, drc, goals
    FAIL  electrical   19 of 20 items passed
    FAIL  slack        35 of 38 items passed
          fail output_setup/func/typ_1p20V_25C: -0.001031 ns (at least 0), ... to lane_b_d[0]
    SIGNOFF FAIL dunstable (not signed off): 27 passed; failed: slack, electrical

Setup at slow reads +0.090 ns (``u_csr.reset_q[2]`` into ``rd_bin_q[0]``), hold +0.129 ns at
slow, +0.102 ns at typical and +0.078 ns at fast, shift-mode hold +0.018 ns at slow; no pin is
over its slew, capacitance or fanout limit. The lane window reads +0.0074 / +0.0018 ns
(setup / hold) at slow, -0.0010 / +0.236 ns at typical and +0.043 / +0.357 ns at fast; the one
endpoint under it is ``lane_b_d[0]``. IR drop is 0.06% on VDD and 0.08% on VSS at 66.3 mW;
DRC has no marker, and LVS, equivalence and gate-level simulation pass. The board table that
follows in ``make signoff`` (``build/flow/reports/pad_spread.rst``, slow and fast) has both
lanes inside the window: -0.548 / +0.531 ns (A) and -0.548 / +0.543 ns (B) at slow.

The pending list that the run read was release 1.0's, whose rows for setup, slew and the lane
window's hold side had nothing left under them. ``signoff run --only slack,clocks,electrical`` on
the same database with the pending list of the commit that follows (``build/signoff/rerun``)
reads electrical and clocks PASS and slack OPEN, the one open item being the lane B endpoint.
``make views`` and ``make -C views docs`` then ran in the same clone.
