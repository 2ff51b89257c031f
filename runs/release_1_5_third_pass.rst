Release 1.5, third pass
=======================

This was release 1.5's first release run. Its core ring set the VDD and VSS rails 4 um apart,
which breaks the kit's TopMetal2 wide-line space (TM2.bR) on the south and north sides, and the
sign-off's drc did not show it (design review G22). Its database is not the one for chip assembly;
run record *Release 1.5* has the release run with the ring mended.

The record run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit c4d4938,
started at 07:20, with nothing pulled in while it ran. It ended at 10:39 (3 h 19 min) in SIGNOFF PASS.

It lays out release 1.5 with the ``lms_busy`` repair (design review G17) and the mends of the second
pass's misses (run record *Release 1.5, second pass*): the supply pins of cells added late (G18),
the SCK leaf buffer far from its registers (G19), memory-input slew after the ECO's hold pass (G20),
and ``sg13g2_buf_8`` tree leaves for utilization (G16).

Timeline
--------

.. code-block:: text

   07:20  start; model, unit benches and synthesis side by side
   07:26  trees built (4_3_shift_hold), ties and spares placed
   07:47  routed (5_2_route)
   08:24  four ECO passes done (5_3_eco)
   09:08  lane trim done, rounds as below
   09:14  6_final and its GDS; own scripts and the sign-off side by side
   10:39  sign-off ends (SIGNOFF PASS), then the board's lane table; end

Development run
---------------

A development run went first, ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit
6006afd (from 04:48), with the same sources but for the unit test of G17 and with
``CTS_SRAM_EARLY`` at 0.8, to judge the smaller leaves and an earlier SRAM read clock. Its ECO read::

    after eco   slow: setup wns 0.155 tns 0.000, hold wns 0.121 tns 0.000
    after eco   fast: setup wns 2.010 tns 0.000, hold wns 0.081 tns 0.000
    utilization on 5_3_eco: cells 788,226 um2, 51.7392%

Its sign-off passed every item of every check (slack 36 of 36) and failed only on the four pending
rows that the second pass had left, under which nothing failed any more (grid, IR, clocks and
electrical: "nothing fails under the pending row ...: remove the row"). The own clock report on its
routed chip failed::

    clock     edge   sinks   min (ns)   max (ns)     skew   max lim skew lim  result
    CORE_CLK  rise    4535      1.798      2.776    0.979       3.5    0.600  fail

The seven SRAM clock pins stood at 1.798 to 1.943 ns, 0.6 to 0.8 ns ahead of the registers' median
of 2.559 ns, while the registers alone spread over 0.372 ns. At 0.8 the tree step gave each SRAM
branch 3 or 4 balance buffers, against 8 to 10 at 0.3, and once routed each of them counted 0.07
to 0.14 ns rather than the 0.1 ns step that the tree step assumes. Commit c4d4938 sets 0.3 again,
which on this tree gives the monitor memory's read clock 8 buffers (9 on the trial that missed its
read setup by 44 ps) and the other SRAM ports 9, and the release run started from it at once,
before the development run's sign-off had ended.

ECO and SRAM clocks
-------------------

The release run's ECO, at slow and fast::

    after eco_1 slow: setup wns -0.123 tns -0.297, hold wns -0.240 tns -1.135
    after eco_2 slow: setup wns  0.001 tns 0.000,  hold wns 0.127 tns 0.000
    after eco_3 slow: setup wns  0.093 tns 0.000,  hold wns 0.127 tns 0.000
    after eco   slow: setup wns  0.093 tns 0.000,  hold wns 0.127 tns 0.000
    after eco   fast: setup wns  2.036 tns 0.000,  hold wns 0.080 tns 0.000

The worst setup paths at slow are then the SPI chip select's recovery (+0.093 ns) and, in CORE_CLK,
the CSR read ``cap_addr[3]`` to ``rd_data[4]`` (+0.115 ns); the monitor memory's read into
``mon_word[3]`` has +0.144 ns, where the second pass had +0.006. The SRAM clock pins stand at 2.425
to 2.585 ns at slow on the extraction, inside the registers' 2.425 to 2.850 ns.

=============================  ==================  ==================  ==============
Figure (slow, extracted)       Second pass (0.3)   Development (0.8)   This run (0.3)
=============================  ==================  ==================  ==============
SRAM clock pins, ns            2.361 to 2.686      1.798 to 1.943      2.425 to 2.585
CORE_CLK skew, ns              0.524               0.979 (fail)        0.425
monitor memory read setup, ns  +0.006              not read            +0.144
utilization after the ECO      52.5909% (final)    51.7392%            51.8214%
=============================  ==================  ==================  ==============

Lane trim
---------

The trim read lane A at +0.0024 ns and lane B at -0.0199 ns on the ECO's database. Its rounds,
worst slack over both sides and every corner, ns:

=====  ====  =============  ===============  ===============  ========
Round  Lane  Before         every kind       data and clock   Kept
=====  ====  =============  ===============  ===============  ========
1      A     +0.0024        +0.0033          +0.0035          data and clock
2      B     -0.0199        +0.0004          +0.0005          data and clock
3      A     +0.0035        +0.0062          +0.0045          every
4      B     +0.0005        -0.0014          not routed       none
=====  ====  =============  ===============  ===============  ========

The trim's report lists no data-alone candidate in any round, and one candidate in round 4, whose
loss ended the rounds. The lane wire step moved lane B to -0.083 ns and was dropped, so the trim kept round 3: lane A +0.0062 ns and lane
B +0.0005 ns by its own reading.

Own scripts
-----------

All pass on the routed database::

    utilization   51.8230% against the 52% target (cells 790,521 um2, macros 628,970 um2)
    CORE_CLK  rise    4535      2.425      2.850    0.425       3.5    0.600  pass
    DCO       rise      61      2.025      2.454    0.430       3.5    0.500  pass
    MON_CLK   rise     313      2.435      2.847    0.412       3.5    0.500  pass
    MON_CLK   fall      14      2.557      2.731    0.174       3.5    0.500  pass
    SCK       rise     148      2.250      2.551    0.300         -    0.500  pass

The fast corner passes too (CORE_CLK skew 0.283 ns). Scan shift runs through 4 chains of 1,263,
1,263, 1,263 and 1,260 flops with 10 lockup latches, and the 8 spare flops stand outside them. The
four-state reset passes on the RTL and the synthesized, placed and routed netlists, and the spare
table passes.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dunstable: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  slack       36 of 36 items
         setup/func/slow          +0.115 ns, cap_addr[3] to rd_data[4]
         recovery/func/slow       +0.093 ns, spi_cs_n to tx_shift[1]
         output_setup/func/typ    +0.0005 ns, lane_b_d[11]
         output_hold/func/slow    +0.0007 ns, lane_b_d[6]
         hold/func (slow/typ/fast)  +0.127 / +0.107 / +0.080 ns
         hold/shift (slow/typ/fast) +0.098 / +0.069 / +0.060 ns
   PASS  clocks      16 of 16 items; slew at typical 75.5 ps at worst (fall_q[9])
   PASS  electrical  no pin over at any corner in either mode
   PASS  grid        11 of 11 items; 0 supply pins on no net of their kind
   PASS  ir          VDD 0.057%, VSS 0.065% (at most 3%)
   PASS  antenna, drc (862 rules), lvs (142,788 instances), equiv, gatesim 24 of 24,
         crossings 16 of 16, bench 18 of 18, coverage 98.4% / 98.2%, mutants 26 of 30 and 20 of 20

Power at typical in the sustained workload reads 60.0 mW (67.2 mW on the second pass). The board's lane table at slow reads lane A -0.544 / +0.528 ns and
lane B -0.549 / +0.538 ns against +-0.55 ns, and at fast -0.191 / +0.503 and -0.198 / +0.508 ns.

The make ended at 10:39 with no error in its log; its exit status was not kept, since the run was
started in the background without a wrapper that records it. The data sheet, pinout and spare
table (``make views`` and ``make views-docs``, in a second clone of c4d4938 whose ``build/flow``
links to this run's) and the layout picture (``flow/chip_png.py``) were written from this run's
database while its sign-off ran.

Nothing was left unchecked by the sign-off. What stays close to its limit: the lane window (lane B
0.5 ps at typical, 0.7 ps at slow), the SPI chip select's recovery (+0.093 ns) and DCO skew (0.430 ns
against 0.5).
