Release 1.5, second pass
========================

The record run is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit c29c825,
started at 20:40. Before its lane trim stage began, the clone was fast-forwarded to commit d441592,
which changes one line of ``flow/lane_trim.py`` (the ``verify`` command dropped the name of the
measurement that it was given, so a round with candidates stopped on a missing file). No stage
before the lane trim reads that file, and every database written before it is byte for byte the
one of the development run at c29c825 (``1_synth.v`` and ``5_3_eco.odb`` compared by checksum),
so the run is the one that a clean clone of d441592 makes. Nothing else was pulled in. The run
ended at 23:42 (3 h 2 min), with exit 2: the sign-off and the utilization check failed.

It lays out release 1.5 with the N = 0 or H = 0 abort in the bias tracker and the five mends of the
first pass's misses (run record *Release 1.5, first pass*).

Timeline
--------

.. code-block:: text

   20:40  start; model, unit benches and synthesis side by side
   20:45  trees built (4_3_shift_hold)
   21:09  routed (5_2_route)
   21:33  clone fast-forwarded to d441592, during the second ECO pass
   21:45  four ECO passes done (5_3_eco)
   22:20  lane trim done, three rounds kept or dropped as below
   22:26  6_final and its GDS; own scripts and the sign-off side by side
   23:41  sign-off ends (SIGNOFF FAIL), then the board's lane table
   23:42  end, exit 2

Causes and mends
----------------

**MON_CLK falling-edge skew (0.837 ns).** The ADC falling-edge branch took only the registers behind
the ``mon_d`` pads. The light toggle's falling synchronizer hung on the main tree behind an
inverter. The tree step now takes every falling-edge MON_CLK register onto the branch, and the
synchronizer's tap, which stands near the mux and well ahead of the ADC fences, is balanced on
its own after the trunk. On the placement estimate at slow the falling edge's spread went from
0.427 ns (the synchronizer on the branch, unbalanced: 2.305 ns against the ADC's 2.589 to 2.732)
to 0.142 ns with three balance buffers in front of its tap.

**DCO skew (0.660 ns).** ``scan_lockup_0`` sat on lane A's feed net, since the lane trunk was full,
and closed 0.46 ns before the DCO median. Lockup latches behind lane registers now hang on a latch
trunk beside the lane's trunk, with an ``sg13g2_buf_8`` tap at each latch, and the lane taps drive
lane registers only. DCO skew on the placement estimate at slow: 0.276 ns.

**Antenna (hold7164/A, ratio 529).** The hold cell stood at a wave memory's data pin at the end of
a 281 um Metal2 run in a channel, and the router joined each of the fifteen diodes beside it on
Metal3, so no diode reached the Metal2 piece that the gate saw. After the antenna rounds, a gate
that still breaks the rule now gets an ``sg13g2_buf_8`` in front (6.6 times the delay cell's gate
area), and its nets are routed again. On the first pass's database this cleared it (ratio under
200), and setup and hold stayed at +0.059 and +0.107 / +0.081 ns. The antenna rounds also let a
violating dont_touch net (the ECO holds the pad nets) take its diode: ``spi_sck_in`` stopped the
first ECO pass's repair with ODB-0373.

**Scan-shift hold (-0.039 ns).** The ECO timed only the functional mode. A fourth pass now reads
the shift constraints alone and repairs hold with a 0.06 ns margin. On this layout it found 13
endpoints under the margin at slow (worst -0.060 ns) and inserted 13 buffers. Sign-off reads shift hold at +0.094 / +0.094 / +0.061 ns (slow / typical / fast).

**Setup after the hold pass.** The second pass's hold buffers and the rerouting around them left
the CSR read path ``cap_addr[1]`` to ``rd_data[9]`` at -0.027 ns after the hold pass. The hold pass
now sizes gates on paths under the setup margin before its hold repair, with no new buffers::

    after eco_2 slow: setup wns 0.000 tns 0.000, hold wns -0.211 tns -0.325
    after eco_3 slow: setup wns 0.006 tns 0.000, hold wns 0.094 tns 0.000   (was -0.027 / 0.094)
    after eco   slow: setup wns 0.006 tns 0.000, hold wns 0.094 tns 0.000
    after eco   fast: setup wns 2.018 tns 0.000, hold wns 0.081 tns 0.000

The worst setup path at slow is then the monitor memory's read into ``mon_word[23]`` (6.956 ns
from B_CLK to B_DOUT), which no cell change reaches.

**Lane window.** The routing moved a trim round's result by up to 15 ps from its prediction. Each
round now routes up to three candidates side by side (every knob kind, data and clock knobs,
data knobs alone) and keeps the best measured one. The trim read lane A at -0.0045 ns and lane B at -0.0095 ns
on the ECO's database, against -0.012 and -0.025 ns on the first pass, where a lockup latch loaded
each lane's trunk. Its rounds, worst slack over both sides and every corner, ns:

=====  ====  =============  ===============  ===============  ===============  ========
Round  Lane  Before         every kind       data and clock   data alone       Kept
=====  ====  =============  ===============  ===============  ===============  ========
1      A     -0.0045        -0.0089          -0.0100          +0.0004          data
2      B     -0.0095        +0.0015          -0.0013          not distinct     every
3      A     +0.0004        +0.0018          -0.0008          not distinct     every
4      B     +0.0015        no choice gains                                    none
=====  ====  =============  ===============  ===============  ===============  ========

A candidate that equals one before it is not routed twice. The lane wire step then moved lane B
to -0.071 ns and was dropped, so the trim kept round 3: lane A +0.0018 ns and lane B +0.0015 ns,
both at slow. In rounds 1 and 3 the routed result fell 4 to 15 ps under its prediction, and a
single candidate would have lost round 1.

Utilization
-----------

The own check on the routed database failed::

    cells         811,554 um2
    macros        628,970 um2
    utilization   52.5909% against the 52% target
    FAIL: utilization 52.5909% is over the band of 51.5% to 52.5%

The first pass read 52.4618% with 808,018 um2 of cells. The ECO's database of each run, by kind of
cell (a script on the two databases, ``5_3_eco.odb``), um2:

=====================================  ===========  ===========  ======
Cells                                  First pass   This run     Change
=====================================  ===========  ===========  ======
hold cells (``hold*``)                 8,981        10,402       +1,421
synthesized logic and its sizing       651,948      652,963      +1,014
clock tree, spines and branches        77,899       78,814       +914
repair buffers (fanout, rebuffer)      54,795       55,417       +622
antenna diodes                         9,101        9,139        +38
ECO drive buffers                      5,236        4,741        -495
all                                    807,961      811,476      +3,515
=====================================  ===========  ===========  ======

The shift pass's 13 hold cells, the latch trunks and taps and the synchronizer's balance buffers
account for about 440 um2 of it. The rest is this layout's own: its second ECO pass met 38 hold
endpoints at slow (-0.211 ns) where the first pass's met fewer, and synthesis of the mended RTL
gave 238 more cells. The band leaves 809,118 um2 of cells, 2,436 um2 under this run's. The tree's
leaves are ``sg13g2_buf_16`` throughout (78,814 um2 of tree cells), and the ECO's drive buffers
``sg13g2_buf_8``; smaller ones, or a lower ECO hold margin, would give the area back, but each
changes the stages from the tree on and needs another layout run, which this session had no time
for.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL dunstable (not signed off): 25 passed; failed: grid, ir, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

   FAIL  electrical  slew/func/slow: 1 pins over; worst u_wave3.u_macro/A_WEN 0.6896 ns (at most 0.5952)
   FAIL  grid        pins: 216 supply pins are on no net of their kind: adc_delay_0/VDD, ... and 211 more
   FAIL  ir          the current of adc_delay_0, adc_delay_1, adc_delay_2 and 105 more cannot be counted
   FAIL  clocks      slew/func/typ: 165.12 ps (at most 150), u_csr.wr_data[13]/CLK; 2 of 5057 pins over
   PASS  slack       36 of 36 items; setup at slow +0.0059 ns, lane window +0.0015 ns at worst (typical)
   PASS  antenna     0 nets break an antenna rule

The 216 pins belong to the 12 ADC delay cells and the 96 spare cells. ``flow/adc_delay.tcl`` and
``eco/spares.py`` held them dont_touch before any ``global_connect``, which passes dont_touch cells
by, so no later stage joined them to the supplies; the IR check fails on the same cells. The ECO 2
stage of release 1.4 made the spares without the hold, so the fault came with the flow's own stage. Commit
d2edbd2 connects them before the hold.

The SCK buffer ``clkbuf_5_8_0`` stood at (932, 1542) um beside its parent and drove five registers
about 400 um away, at (665 to 1084, 1104 to 1157) um. The repair after the tree moved only
registers that sit on trunk nets. Commit b31d954 also moves a buffer that drives only registers,
and stands further than a buffer step from their centre, to that centre; on this run's tree it moves
18 of them (placement estimate, the timing after repair unchanged at +0.051 / +0.071 ns).

``A_WEN`` of wave bank 3 is driven by an ``sg13g2_inv_1`` above the macro, while the pin is on its
bottom edge. The second ECO pass read it under the 0.45 ns bound on the first pass's extraction,
and its own rerouting raised it to 0.69 ns; the hold and shift passes did not look at memory inputs.
Commit e54f41b runs that step in the hold pass too.

The own scripts passed but for utilization: clock insertion and skew at slow and fast (DCO 0.439 ns,
MON_CLK falling edge 0.218 ns at slow), scan shift through the 4 chains on the placed and routed
netlists, the four-state reset on the RTL and the synthesized, placed and routed netlists, and the
spare table (every group 72.6 um or more from the DCO tree).

Trial with smaller tree leaves
------------------------------

After the run, a working clone laid the chip out again from the tree step with the flow of commit
d2edbd2 (the supply and spare mends, the hold pass's memory-input step) and ``make -C flow ...
CTS_LEAF_BUFFER=sg13g2_buf_8``, so that every leaf cluster takes an ``sg13g2_buf_8`` in place of the
builder's ``sg13g2_buf_16``. It is a trial, not a release run, and it had reached the ECO when this
record was written::

    after eco_2 slow: setup wns -0.043 tns -0.043, hold wns -0.170 tns -0.187
    after eco_3 slow: setup wns -0.044 tns -0.044, hold wns 0.118 tns 0.000
    after eco_3 fast: setup wns  2.034 tns 0.000,  hold wns 0.067 tns 0.000
    utilization on 5_3_eco_3: cells 792,307 um2, 51.8882%   (this run: 52.5909% at the end)

The smaller leaves give back about 19,000 um2 and put the chip 0.11 points under the 52% target.
They also move the tree's arrivals: the monitor memory's read into ``mon_word[31]`` misses setup by
0.044 ns at slow, which the sizing of the hold pass did not reach, and a hold cell that the hold
pass put at ``A_DIN[7]`` of wave bank 3 drove it at 1.00 ns of slew. Commit c727505 buffers memory
inputs again after the hold repair in every pass. The memory read needs its clock moved
(``CTS_SRAM_EARLY``) or the read data buffered, which is for the next layout run.
