Release 1.5
===========

The record run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 7c88085,
started at 18:25 on 27 December, with nothing pulled in while it ran. The flow reached its GDS at
22:19 and the own scripts passed on it. Its sign-off started at 22:19 and was stopped at 00:11 with
the session, before ir, power, gatesim and mutants had ended (23 checks had passed, none had
failed); make's exit status was not written.

The build folder kept the whole database. Every source stamp under ``build/flow/stamps`` equalled
the checksum of its file at 7c88085, and the GDS kept its SHA-256 (bcd6970078b89407...). On 28
December the sign-off ran again on that database, from a new clean clone of 7c88085 whose
``build`` is the run's build folder, with the command of ``make function-final``
(``flock build/signoff.lock taskset -c 0-6 signoff run -j 7 signoff/dunstable.toml --out
build/signoff/full --record``, then ``make -C flow pad-spread`` on ``6_final.odb`` with the
sign-off's extraction), from 01:07 to 03:23. It ended in SIGNOFF PASS, and both steps exited 0.
The TopMetal2 check ran on the same GDS by its make target from a checkout of commit 8b4ac49.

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
   00:11  sign-off stopped with the session, 23 checks passed, none failed
   01:07  sign-off started again on the same database (28 December)
   01:09  TopMetal2 check by make -C checks tm2-space, from commit 8b4ac49
   03:22  SIGNOFF PASS dunstable, 29 passed (8,075 s)
   03:23  the board's lane table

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
run had started, so the run's ``make signoff`` did not run it. It ran on the run's GDS
(``TM2_GDS=.../flow/6_final.gds``) by its make target from a checkout of commit 8b4ac49, on 28
December at 01:09, and passed::

    tm2_wide_space: 3057 TopMetal2 shapes, 189 wider than 5.0 um
    TM2 WIDE PASS: no TopMetal2 space under 5.0 um beside a line wider than 5.0 um over more than 50.0 um

Rebuild at commit 8b4ac49
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 8b4ac49 (its build folder
new), on cores 7 to 14 while the sign-off above ran on cores 0 to 6, from 01:08 on 28 December.
It reached its GDS at 05:05, 3 h 57 min in, and every stage's database (``1_synth.v``, each
``.odb`` from ``3_3_place`` to ``6_final``, and ``6_final.def``) was byte for byte the release
run's. The GDS differs in 390 of its 12,904,084 records, the library's and each cell's date stamp
(BGNLIB and BGNSTR), and in nothing else (``cmp`` over the two files, records read by a short
script). Its own scripts passed, the TopMetal2 check of its ``make signoff`` among them (``TM2
WIDE PASS``, 3,057 TopMetal2 shapes, 189 wider than 5 um), with the same utilization (51.8213%)
and clock report as above. Its sign-off started at 05:13 and was stopped at 05:20, after lock,
design, size and structure had passed, since it could not end before this record was landed;
the release's verdict is the one below.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dunstable: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  slack       36 of 36 items
         setup/func/slow          +0.132 ns, monitor memory B_DOUT[3] to mon_word[3]
         recovery/func/slow       +0.082 ns, spi_cs_n to tx_shift[1]
         output_setup/func/slow   +0.0114 ns, lane_b_d[3]
         output_setup/func/typ    +0.0006 ns, lane_b_d[11]
         output_hold/func/slow    +0.0007 ns, lane_b_d[6]
         hold/func (slow/typ/fast)  +0.109 / +0.094 / +0.070 ns
         hold/shift (slow/typ/fast) +0.095 / +0.067 / +0.061 ns
   PASS  clocks      16 of 16 items; slew at typical 78.1 ps at worst (fall_q[3])
   PASS  electrical  no pin over at any corner in either mode
   PASS  grid        11 of 11 items
   PASS  ir          VDD 0.057%, VSS 0.065% (at most 3%)
   PASS  power       60.0 mW on test=workload at typical (clock 23.8, pads 11.6, SRAMs 3.2 mW)
   PASS  antenna, drc (862 rules), lvs (142,771 instances), equiv, gatesim 24 of 24,
         crossings 16 of 16, bench 18 of 18, coverage 98.4% / 98.2%, mutants 26 of 30 and 20 of 20

The checks' times from the second start, in seconds: equiv 1,778, lvs 2,230, antenna 3,535,
bench 4,579, grid 5,175, slack 5,354, power 6,498, ir 6,973, gatesim 7,227, drc 7,699 and mutants
8,075. The mutants that survive are those of the third pass: ``state_q[1]`` stuck at 1 in
``group_has_sample``, the SPI write request synchronizer's inverted first stage, ``wr_seen``
without a reset and port B of the monitor memory on the other clock edge. ``--record`` wrote
17 figures to ``runs/signoff.csv``.

The board's lane table (``make -C flow pad-spread`` with the sign-off's extraction,
``doc/lane_spread.rst``), against +-0.55 ns:

.. code-block:: text

   lane  corner  early (ns), pad, edge     late (ns), pad, edge
   a     slow    -0.546 lane_a_d[1] fall   +0.531 lane_a_d[9] rise    pass
   b     slow    -0.549 lane_b_d[6] fall   +0.539 lane_b_d[3] rise    pass
   a     fast    -0.193 lane_a_d[6] fall   +0.504 lane_a_d[3] rise    pass
   b     fast    -0.198 lane_b_d[5] fall   +0.508 lane_b_d[11] rise   pass

Nothing was left unchecked by the sign-off. What stays close to its limit: the lane window (lane B
0.6 ps at typical, 0.7 ps at slow), the SPI chip select's recovery (+0.082 ns) and DCO skew
(0.433 ns against 0.5). The data sheet, pinout and spare table (``make views`` and ``make
views-docs``, in a second clone whose ``build/flow`` links to this run's) and the layout picture
(``flow/chip_png.py``) were written from this run's database on 27 December.
