Sixth pass: the lane window across corners, own checks on the routed chip
========================================================================

Release 1.1 (:doc:`release_1_1`) missed its sign-off on one endpoint, ``lane_b_d[0]``
output_setup at typical by 1 ps, with slow and fast met. This pass measured where lane B's
centre moves between corners and moved it with a knob that scales differently from cell
delay. The trials ran on copies of the release 1.1 databases in scratch build folders
(``lane13`` for the measurements and tap positions, ``trial_m`` for the whole lane trim stage,
not committed); the record run is :doc:`release_1_2`.

Lane window
-----------

**Measurement.** Each piece of lane B's clock fall and of bit 0's data rise and fall, from
the lane's trunk buffer on, read on the release 1.1 database with the sign-off's extraction,
one corner a session, with the derates set to 1 and no uncertainty (ps):

.. list-table::
   :header-rows: 1

   * - Piece
     - Slow
     - Typical
     - Fast
   * - data rise: tap, register, gate, pad driver
     - 906
     - 581
     - 388
   * - data fall: the same
     - 872
     - 557
     - 380
   * - clock fall: tap, toggle register, XNOR, pad driver
     - 896
     - 554
     - 365
   * - data pad rise
     - 3536
     - 2144
     - 1536
   * - data pad fall, clock pad fall
     - 3443
     - 1878
     - 1228
   * - data centre less clock, core part
     - -7
     - +15
     - +19
   * - data centre less clock, pad part (half the pad's rise less fall)
     - +46
     - +133
     - +154

The pad part carries most of the movement, 87 of the 109 ps between slow and typical. Its
rise is 93 ps slower than its fall at slow and 265 ps at typical, and only the fall is
compared with the clock. In the kit's Liberty every output pad type (4, 16 and 30 mA,
tri-state and bidirectional, 5 pF, 50 ps input slew) has a rise 0.18 to 0.28 ns slower than its
fall at typical against 0.00 to 0.13 ns at slow, so no pad type removes it. In the core part, the trunk reaches the data taps over up to 720 um of
wire (30 ps at slow to the far tap) and the clock tap over 6 ps, while the clock tap itself is
a buf_1 whose delay shrinks faster with the corner than the data taps' buf_16.

Per bit, lane B had 38 ps of room at slow (setup plus hold slack) but 9 ps as a lane, because
the bits spread by 30 ps. Bit 0 took the setup side at slow (+7.4 ps) and typical (-1.0),
bit 10 the hold side at slow (+1.8).

**Knob.** The fifth pass found that every cell knob moves slow and typical nearly alike (a
clock tap step of -26 ps at slow gave -15 at typical, a toggle register load of +6.5 gave
+4.4). Wire delay follows only the extraction's capacitance scale (1.12, 1.0, 0.88), so it
stays almost the same across corners. We moved lane B's clock tap (``lane_b_spine_tap_3``)
out along the trunk, towards the data taps, as a buf_8: the trunk's wire to it grew from 6 to
27 ps at slow (25 at typical, 24 at fast), and its stronger drive and sharper edge at the
toggle register took 21 ps of cell delay off at slow, 9 at typical and 2 at fast. The clock pad
then moved +2.6 ps at slow, +12.9 at typical and +19.3 at fast.

**Trials.** Each position was moved, legalised, routed and extracted on the release 1.1
trim database (``flow/lane_wire_apply.tcl``) and measured at each corner
(``flow/lane_trim_measure.tcl``). The clock's shift is the mean over the twelve bits of half
the setup gain less the hold gain (ps), and the lane's worst setup and hold slack follow:

.. list-table::
   :header-rows: 1

   * - Tap position (x, um), cell
     - Shift slow / typical / fast
     - Lane B slow setup / hold
     - Lane B typical setup
   * - release 1.1 (1172, buf_1)
     - 0 / 0 / 0
     - +7.4 / +1.8
     - -1.0
   * - 900, buf_8
     - -17.5 / -4.9 / +3.5
     - -5.8 / +20.8
     - -2.9
   * - 850, buf_8
     - -9.7 / +1.0 / +8.1
     - +1.5 / +12.5
     - +2.8
   * - 800, buf_8
     - -1.9 / +7.0 / +12.6
     - +8.7 / +4.3
     - +8.5
   * - 750, buf_8
     - +5.5 / +12.6 / +16.9
     - +15.5 / -3.6
     - +13.7
   * - 700, buf_8
     - +13.1 / +18.3 / +21.2
     - +22.6 / -11.6
     - +18.8
   * - 450, buf_16
     - +13.5 / +26.1 / +33.1
     - +19.6 / -12.7
     - +23.0

Every position moves typical 5 to 13 ps further than slow, which no cell knob did. At 800 um
lane B's worst slack is +4.3 ps (hold at slow) and every corner is met; fast reads
+56.5 / +341.1 ps. Lane A is unchanged (+2.1 ps hold at slow, +7.2 ps setup at typical).
The routed trial had no DRC marker and no antenna violation, and register timing did not
move (setup +0.090 ns at slow, hold +0.129 / +0.078 ns at slow and fast).

The move is the lane trim stage's last step (``LANE_WIRE`` in ``flow/config.mk``), after the
rounds and under the same rule: it is kept only where its lane gains and the other lane does
not lose.

Clock insertion and skew on the routed chip
-------------------------------------------

``make signoff`` now reads insertion delay and skew on the routed database with the flow's
own extraction of it (``make -C flow extract``, the sign-off's SPEF at slow and fast), where
it read the tree's database with a placement estimate before. On the release 1.1 database the
DCO tree missed its skew there: 0.612 ns at slow against 0.5, from ``scan_lockup_0`` at 1.899 ns
to ``read_alive_q`` at 2.510 ns. The estimate had read 0.478 ns.

**Cause.** The tree step keeps a copy of DCO's falling-edge inverter on three DCO leaves, and of
MON_CLK's on twelve, after their loads have moved to the lane spines. The copies drive nothing
and sit on signal nets, so the clean-up of tree cells without a load passes them by. The repair
step's rule for registers on trunk nets counts such a copy as a buffer, takes the leaf
``clknet_4_14_1`` for a trunk and gives its one register, ``read_alive_q``, another
``sg13g2_buf_4`` (``clkbuf_trunk_456170``), one level below its neighbours (at most 2.380 ns).

**Fix.** A clock ECO stage on the routed database (``flow/clock_eco.tcl``, ``5_5_clock_eco``)
removes a trunk buffer whose input net drives nothing else but idle copies, moves its loads
onto that net, removes the idle copies on it and routes the net again. On the release 1.1
database with the lane wire it found that one buffer. Register timing did not move, the lane
slacks moved by less than 0.4 ps, and the report reads (ns):

.. list-table::
   :header-rows: 1

   * - Clock, edge
     - Slow insertion min / max
     - Slow skew (limit)
     - Fast skew
   * - CORE_CLK rise
     - 2.446 / 2.954
     - 0.509 (0.6)
     - 0.313
   * - DCO rise
     - 1.899 / 2.380
     - 0.481 (0.5), was 0.612
     - 0.227
   * - DCO fall
     - 2.777 / 2.883
     - 0.106 (0.5)
     - 0.069
   * - MON_CLK rise
     - 2.336 / 2.748
     - 0.412 (0.5)
     - 0.264
   * - SCK rise
     - 2.107 / 2.399
     - 0.292 (0.5)
     - 0.132

DCO keeps 19 ps of room. The early end is the chains' lockup latches on the lane spines, which
the tree places ahead of the lane registers, and the spines were balanced on the placement
estimate, which reads their long wires about 0.25 ns slower than the extraction does. Taking
the idle copies out in the tree step itself, and balancing the spines with the lockup latches
counted, would give more room; both change every stage from the tree on and are left open.

Scan shift and the four-state reset on the routed netlist
---------------------------------------------------------

``make signoff`` also runs the scan shift through every chain and the four-state reset check
on the final routed database's netlist (``build/checks/final``), after the trees, the shift
hold buffers, the ECO and the lane trim; CI keeps the placed run. On the release 1.1 database
the netlist holds fill cells, antenna diodes, delay-cell hold buffers and the trim's
``sg13g2_sdfrbp_2``. The four chains of 1,245 flops (2, 3, 2 and 3 lockup latches) are in the
placed run's order and shift 160 bits with no error, and the reset check reads no unknown
control output. The scan check's failing run on a bad input stays on the placed database, since
its case (``tests/cases/scan_cs_clear.py``) stops on a routed one (ODB-0373, a dont_touch net).

Reset matrix
------------

The five cells of the reset matrix that had no test (``doc/verification.rst``) now have unit
runs in ``make units``: ``dac_fifo_reset`` steps the datapath reset over the DAC FIFO's pointer
crossing and the DCO reset over 23 phase bins of the DCO period, set and released, against the
read side's release synchronizer and the Gray pointers (70 trials); ``monitor_reset`` steps the
datapath and MON_CLK resets over the capture handshake, the marker and arm toggles and the
monitor FIFO pointers (56 trials); ``spi_csr`` cuts 120 frames at random edges and times and
steps chip select from 1 to 61 ns after a frame's last edge over the held frame's crossing. Each
reset is held for its minimum, one SPI frame. Every check was seen failing on a fault planted
from the bench (``dac_fifo_reset_break``, ``monitor_reset_break``, ``spi_cs_break``). The unit
runs took ``make units`` from 22 to 50 s. In the DAC FIFO bench a sample source stands in for the
wave player and the FIR, and the LMS engine is not in the monitor bench; the DCO reset's drop of
a capture is checked in the chip bench's ``dco_capture`` at one point only. The "together" cells
stay partial: no pair of two CSR resets is run.
