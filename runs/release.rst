Release 1.0
===========

The release run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone, started at commit
a4a1d0f. Two trials on other databases stopped in the timing ECO stage while the clone's router was
running (GRT-0232, then DRT-0352), so their fixes, which touch only ``flow/eco.tcl`` and the new
``flow/eco_antenna.tcl`` (commits 6c5221e and ec867b8), were pulled into the clone before its ECO
stage began. No input of an earlier stage changed between a4a1d0f and ec867b8, so the whole database
is the one that ec867b8 builds, and release 1.0 is declared at that commit. The run then built the
final database and GDS, ran the project's own checks and the whole sign-off (36 minutes), and
recorded ``runs/signoff.csv``. The board table that follows the sign-off in ``make signoff``
would have rebuilt the ECO stage, whose stamp for the new file did not exist yet, so that step was
stopped and run by hand on the signed-off database with the database held (``-o``); the Makefile
now holds it. ``make views`` and ``make -C views docs`` ran in the same clone afterwards.

Flow
----

::

    tree built slow: setup wns -0.330 tns -4.222, hold wns -0.628 tns -20.653
    repair: 45 registers on trunk nets given a leaf buffer
    [INFO RSZ-0032] Inserted 590 hold buffers.
    4_3_shift_hold: [INFO RSZ-0032] Inserted 87 hold buffers.
    global route slow: setup wns -0.729 tns -17.311, hold wns -0.317 tns -0.317
    repaired slow: setup wns -0.252 tns -0.293, hold wns -0.294 tns -0.294
    routed slow: setup wns -0.736 tns -4.568, hold wns -0.072 tns -0.169
    eco: 172 drivers of long nets and memory inputs buffered
    after eco slow: setup wns -0.049 tns -0.050, hold wns 0.002 tns 0.000

The slow-corner figures before sign-off are the flow's own (placement estimate, global routes, or
the flow's extraction after routing). 694 hold buffers went in, against 1,922 in the third pass.
The routed utilization is 52.17% (``make -C checks utilization`` with ``UTIL_ROUTED=1``).

Sign-off
--------

::

    PASS  lvs, equiv, gatesim, crossings, rtl, bench, coverage, mutants, design, size, placement,
          structure, antenna, parasitics, corners, grid, routing, power, ir, macros, goals, sdc,
          exceptions, constrained, lock
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.6052 ns, u_core.u_csr.reset_q[2]$_DFFE_PN0P_/Q
                            to u_core.mon_first[1]$_DFFE_PN0P_/D; 9 of 15290 endpoints miss, by 1.153 ns in all
                       fail output_hold/func/slow_1p08V_125C: -0.00445 ns, lane_b_d[11]; 3 of 25 endpoints
                       fail output_setup/func/typ_1p20V_25C: -0.006276 ns, lane_a_d[3]; 7 of 25 endpoints
    FAIL  electrical   fail slew/func/slow_1p08V_125C: 2 pins over; worst
                            u_core.u_wave_player.u_wave1.u_macro/A_REN 0.9049 ns (at most 0.5952),
                            u_pad_scan_out_3/c2p 2.502 ns (at most 2.5)
    FAIL  drc, clocks  only rows of the pending list with nothing left under them (M2.j, clock slew)
    SIGNOFF FAIL dunstable (not signed off): 25 passed; failed: drc, slack, clocks, electrical

DRC found no marker in any deck; the Metal2 global density is 37.85%. Hold, the shift mode, the
clock checks and capacitance pass at every corner. IR drop is 0.06% on VDD and 0.08% on VSS, and the
power 66.2 mW. The pending list in the commits after ec867b8 drops the rows that no longer match.

Board table
-----------

The lane table (``doc/lane_spread.rst``, from ``flow/pad_spread.tcl`` with the sign-off's
extraction) agrees with the sign-off's lane window. At slow lane A spans -0.533 / +0.546 ns and lane
B -0.554 / +0.539 ns against +-0.55 ns; at fast both lanes pass with about 0.04 ns to spare on the
late side. The table covers slow and fast; the sign-off also times typical, where lane A's latest
pad is 6 ps late.

Compared with the README
------------------------

Every figure of the README's table that names the release run comes from this run, and the table
was written from it.
