Release 1.5
===========

The record run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 7c88085,
started at 18:25, with nothing pulled in while it ran. The flow reached its GDS at 22:19 and the
sign-off started then; this record was written at 00:11, while the sign-off still ran, so it has
no verdict. The wrapper that started the run keeps make's exit status in its log.

It lays out release 1.5 as run record *Release 1.5, third pass* did, from the same sources but for
one line of ``flow/pdn.tcl``: the core ring's VDD and VSS rails stand 5 um apart instead of 4, so
that the rails on TopMetal2 keep the kit's wide-line space (TM2.bR, design review G22). The ring
takes 35 um outside the core instead of 34; the core, the pad ring and every setting are as before.
The change reached every later stage: the ECO's first pass read other figures than the third
pass's, and so did every stage after it.

Timeline
--------

.. code-block:: text

   18:25  start; model, unit benches and synthesis side by side
   18:27  synthesis, floorplan, pad ring, macros and supply grid
   18:29  placed (3_3_place), floorplan check and early sign-off
   18:35  trees built (4_3_shift_hold), ties and spares placed
   18:48  global route (5_1_grt)
   19:18  routed (5_2_route)
   20:38  four ECO passes done (5_3_eco)
   22:04  lane trim done, rounds as below
   22:19  6_final and its GDS; own scripts and the sign-off side by side
   23:50  sign-off: bench passed (5,234 s)
   00:10  sign-off: drc, routing, coverage and macros passed, the last checks to end by 00:11

The ECO took 80 minutes, against 37 on the third pass; its log was not read for the cause. A ``.ci/run`` rehearsal of commit 98310bd ran beside it on cores 0 to 6 from 18:32
to 19:51 and passed.

Supply ring
-----------

On the pad-connected grid (``2_5_pdn``), the rails on TopMetal2 run at y = 203.14 to 213.14 um
(VDD) and 218.14 to 228.14 um (VSS) on the south side, 5.00 um apart, and likewise on the north
side; on TopMetal1, x = 203.08 to 213.08 and 218.08 to 228.08 um on the west side. The straps from
the supply pads end 5 um short of the south and north rails, where they would have to cross the
VDD rail on its own layer, and reach the ring on the east and west sides on TopMetal2 across the
TopMetal1 rails; the grid check reads every VDD and VSS shape connected.

ECO
---

The release run's ECO, at slow and fast::

    after eco_1 slow: setup wns -0.003 tns -0.003, hold wns -0.125 tns -0.232
    after eco_2 slow: setup wns  0.077 tns 0.000,  hold wns 0.109 tns 0.000
    after eco_3 slow: setup wns  0.081 tns 0.000,  hold wns 0.109 tns 0.000
    after eco   slow: setup wns  0.082 tns 0.000,  hold wns 0.109 tns 0.000
    after eco   fast: setup wns  2.036 tns 0.000,  hold wns 0.070 tns 0.000

Lane trim
---------

The trim read lane A at +0.0024 ns and lane B at -0.0200 ns on the ECO's database. Its rounds,
worst slack over both sides and every corner, ns, as routed:

=====  ====  =============  ===============  ===============  ========
Round  Lane  Before         every kind       data and clock   Kept
=====  ====  =============  ===============  ===============  ========
1      A     +0.0024        +0.0033          +0.0035          data and clock
2      B     -0.0200        +0.0006          +0.0006          data and clock
3      A     +0.0035        +0.0032          not tried        none
4      B     +0.0006        -0.0015          not tried        none
=====  ====  =============  ===============  ===============  ========

The lane wire step moved lane B to -0.083 ns and was dropped, so the trim kept round 2: lane A
+0.0035 ns and lane B +0.0006 ns by its own reading (lane B +0.0007 at slow, +0.0006 at typical).

Own scripts
-----------

All pass on the routed database::

    utilization   51.8213% against the 52% target (cells 790,476 um2, macros 628,970 um2)
    CORE_CLK  rise    4535      2.392      2.839    0.447       3.5    0.600  pass
    DCO       rise      61      2.025      2.458    0.433       3.5    0.500  pass
    DCO       fall       3      2.884      2.889    0.004       3.5    0.500  pass
    MON_CLK   rise     313      2.417      2.827    0.410       3.5    0.500  pass
    MON_CLK   fall      14      2.543      2.725    0.182       3.5    0.500  pass
    SCK       rise     148      2.244      2.545    0.301         -    0.500  pass

The fast corner passes too (CORE_CLK skew 0.282 ns). The seven SRAM clock pins stand at 2.392 to
2.566 ns at slow, among registers at 2.488 to 2.839 ns. Scan shift runs through 4 chains of 1,263,
1,263, 1,263 and 1,260 flops with 10 lockup latches, and the 8 spare flops stand outside them.
The four-state reset passes on the RTL and the synthesized, placed and routed netlists, and the
spare table passes: the DCO group stands 97.3 um from the DCO tree, and every group 85.2 um or more.

The TopMetal2 wide-line check (``make -C checks tm2-space``) came in at commit f01de14, after this
run had started, so the run's ``make signoff`` did not run it. It was run on the run's GDS from a
checkout of commit 98310bd, on the final GDS after its front-end fill (SHA-256 bcd6970078b89407...)::

    tm2_wide_space: 3057 TopMetal2 shapes, 189 wider than 5.0 um
    TM2 WIDE PASS: no TopMetal2 space under 5.0 um beside a line wider than 5.0 um over more than 50.0 um

Sign-off
--------

At 00:11 the sign-off (``build/signoff/full`` of the clone) had printed these checks, and no
other; it had written no report yet:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed, 1715 s
   PASS  placement    3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed, 3052 s
   PASS  corners      12 of 12 items passed
   PASS  crossings    16 of 16 items passed
   PASS  antenna      1 of 1 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          23 of 23 items passed
   PASS  constrained  19 of 19 items passed
   PASS  lvs          23 of 23 items passed, 3819 s
   PASS  grid         11 of 11 items passed, 4023 s
   PASS  bench        18 of 18 items passed, 5234 s
   PASS  drc          3 of 3 items passed, 6097 s
   PASS  routing      6 of 6 items passed, 6358 s
   PASS  coverage     3 of 3 items passed, 6388 s
   PASS  macros       11 of 11 items passed, 6494 s

ir, power, gatesim, mutants and the checks after them had not ended, so the run has no verdict
here and release 1.5 is not signed off on this database by this record.
The board's lane table follows the sign-off, and was not written either.
