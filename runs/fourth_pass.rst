Fourth pass to GDS
==================

The fourth pass took each class of miss that :doc:`third_pass` left to its cause. The locked
limits changed first: the lane clocks' setup uncertainty is 50 ps (0.6 ns before), since
the data and clock pads of a lane leave on one DCO edge and share its jitter, and the die
has a goal of at most 4,691,556 um2, the pad-limited 2,166 um square. The working
database of this record is ``build/flow_h`` (not committed), built from the netlist of the
global-route trial ``build/flow_g`` with the clock tree and everything after it redone,
and timed by ``signoff run`` with ``--only`` in folders of their own. The release run from a
clean checkout is recorded in :doc:`release`.

Lane window
-----------

**Cause.** The lane clock is the XNOR of a toggle register (rising DCO edge) and its copy
(falling edge), so its pad falls only when the toggle flips. The XNOR is non-unate, and the
timer also traced the fall from the falling DCO edge through the copy register, an edge
pair that never occurs. That path carried the DCO pad's slow fall (0.84 ns against 0.19 ns
rising at slow) and took the common-path credit to zero. ``constraints/func.sdc`` now stops
DCO at the copy register's output for the lanes' source latency (``set_sense -type clock
-stop_propagation``), with the proof beside it. On the third-pass database the sign-off's
lane window went from -0.694 / -0.801 ns (setup / hold, at slow, with the old 0.6 ns
uncertainty) to +0.080 / -0.137 ns (``signoff run --only slack``, uncertainty 50 ps).

**Script.** ``flow/pad_spread.tcl`` now times the pads as the sign-off does: the same
Liberty, ``func.sdc`` with the lane clocks, extracted wiring (the sign-off's own SPEF where
given), rise and fall of each data pad against the clock pad's fall, and the timer's own
common-path credit. On the third-pass database it agreed with the sign-off within 1 ps at
both corners and in both lanes. Its old figures (-0.663 / +0.639 ns) came from a placement
estimate, the kit's Liberty (an older revision sits in the flow's platform) and a credit of
its own, and it never saw the false fall.

**Budget at slow**, lane B of the third pass, from the trunk buffer on (ns):

.. list-table::
   :header-rows: 1

   * - Piece
     - Data rise, late
     - Clock, early
     - Data fall, early
     - Clock, late
   * - tap (clock: tap and launch buffers)
     - 0.256
     - 0.371
     - 0.192
     - 0.410
   * - clock to Q
     - 0.395
     - 0.325
     - 0.304
     - 0.392
   * - XNOR
     - 0.192
     - 0.161
     - 0.176
     - 0.187
   * - ``sg13g2_buf_8`` driver
     - 0.192
     - 0.153
     - 0.153
     - 0.178
   * - 30 mA pad
     - 3.716
     - 3.271
     - 3.271
     - 3.616

The spread from earliest to latest was 1.157 ns (B) and 1.130 ns (A) against the 1.1 ns
window. 5% OCV on about 4.5 ns of unshared path takes about 0.9 ns of it, the pads alone
0.69 ns. The rest is the data's rise against its fall (0.14 ns), the toggle register's two
output edges (0.05 ns), skew between bits (0.05 to 0.07 ns, from two taps whose register
pairs stand 250 um apart and from lockup latches on lane taps) and the clock standing 0.11 ns
late of the window's centre at slow. The pad input slew (0.049 to 0.060 ns) and the drivers'
loads (41 to 48 fF) move the pads by under 5 ps and were left alone.

**Fix.** One launch buffer on the toggle register instead of two, ``sg13g2_buf_8`` taps
instead of ``sg13g2_buf_4``, and lockup latches taken off the lane taps onto the lane's feed
net, where they close before their register launches. Splitting the pairs that stand 250 um
apart needs a second trunk past eight taps, which took 45 ps of common-path credit from the
bits on the other trunk (tree estimate), so the pairs stay.

Setup and electrical at slow
----------------------------

**Cause.** In the third pass the monitor FIFO's read select ``rd_bin_q`` drove the 8:1 mux of
every one of the 25 entry bits, about 100 inputs a bit, and fanout repair grew trees of
``sg13g2_buf_1`` with long nets for it. Those trees held 23 of the slew misses and the worst
setup path (-0.587 ns).

**Fix.** The select is now kept decoded one-hot in a register of its own (``rd_select_q``,
``rtl/monitor.sv``), so each bit drives one entry's 25 gates. The unit bench compares it
with ``rd_bin_q`` on every core cycle and was seen failing with ``+break_select=1``. The
sign-off's bench, coverage and mutants pass on the new RTL. No repair uses
``sg13g2_buf_1`` any more (``REPAIR_DONT_USE``).

The first routed database of this pass (``build/flow_h``) then showed the next layer of the
same class. repair_design had given up (RSZ-0075) on two kinds of net, and the sign-off read
setup -0.702 ns on 11 endpoints and slew over on 34 pins::

    fail setup/func/slow_1p08V_125C: -0.70186 ns, u_core.u_monitor.rd_select_q[4]$_DFFE_PN0P_/Q
         to u_core.mon_second[0]$_DFFE_PN0P_/D; 11 of 15284 endpoints miss
    fail slew/func/slow_1p08V_125C: 34 pins over; worst wire6995/A 4.514 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 5 pins over; worst u_core.u_monitor.u_moncap.u_macro/B_DOUT[22]
         77.77 fF (at most 64)

An ``sg13g2_nand4_1`` at the end of the FIFO read's AND-OR drove the routed wire to
``mon_second`` (3.3 ns of delay), and the monitor memory's read data drove its long nets
directly. The ECO stage now puts an ``sg13g2_buf_8`` beside every driver whose routed net
reaches 1.5 ns of slew at slow and beside every memory output whose net reaches past
100 um. The bound sits under the 2.507 ns limit because the sign-off's extraction reads
about 12% more capacitance at slow than the flow's.

Hold buffers and utilization
----------------------------

**Cause.** The third pass ended at 54.40% routed with 1,922 hold buffers. After the tree,
before any repair, the hold misses were (third-pass database, placement estimate)::

    slow:  40 CORE_CLK to single-port SRAM inputs, 33 MON_CLK to the capture SRAM, 1 SCK
    fast: 179 CORE_CLK scan shift (Q to SCD), 57 CORE_CLK to SRAM inputs, 6 CORE_CLK data,
           32 MON_CLK to the capture SRAM, 1 DCO, 1 SCK

The scan hops join neighbouring registers on different leaves, where a short Q-to-SCD path
meets the skew between leaves and 5% OCV on about 2.5 ns of unshared tree; the SRAM inputs
have up to 1 ns of Liberty hold. 593 buffers after the tree repaired those. The other 1,329
came at global route, where hold was repaired with a 0.15 ns margin: 1,426 endpoints sat
under the margin against a handful (-0.028 ns slow, -0.094 ns fast, TNS -0.12 ns) that
actually missed. The margin is now 0.05 ns, and the ECO on extracted wiring mends what is
left. The same mistake showed in the new shift-mode pass: at 0.1 ns it put 624 buffers on
576 endpoints under the margin (trial ``build/flow_g``); at 0.02 ns it is small.

The growth from the scan netlist to the routed chip then measured 25% (global-route trial
at 52.29%), and the core is drawn for it (``GROWTH`` = 1.25, section Core of the
specification). The routed utilization is held to 52% within half a point; the check fails
above 52.5% (3,000 loose buffers added to a database) and under 51.5% (every scan flop
taken out).

Shift-mode hold
---------------

**Cause.** In shift every domain runs on ``core_clk`` through its test mux, so the crossings
between domains become hold paths between two trees, which the functional repair never
sees (-0.405 ns at slow on 7 endpoints such as ``arm_req_q`` to the arm synchroniser).

**Fix.** A stage of its own after the tree (``flow/shift_hold.tcl``, ``4_3_shift_hold.odb``)
loads only the shift constraints and repairs hold at both corners. The functional setup is
repaired again at global route. On ``build/flow_h`` the sign-off's shift hold passed at
every corner.

Metal2 density
--------------

**Cause.** Metal2 stood at 31.78% of the die. The pad ring, about 30% of the die, had no
Metal2 fill, since its IO fillers and corners hold none and the fill stopped at the ring,
and the core's largest fill shape was 2 x 5 um.

**Fix.** Metal2 fill in the core takes 5 x 5 um squares first, and the GDS stage fills
Metal2 over the IO fillers and corners (outlines from their boundaries, 0.5 um from any
Metal2 and 2 um from the die edge). On the third-pass routing the sign-off's DRC read
38.37% and no marker in any deck.

.. list-table:: Metal2 by region, third-pass routing
   :header-rows: 1

   * - Region
     - Area (um2)
     - Before
     - After
   * - pad ring
     - 1,429,920
     - 14.9%
     - 28.7%
   * - core to ring
     - 520,691
     - 65.8%
     - 74.3%
   * - SRAMs
     - 629,686
     - 38.1%
     - 38.1%
   * - core logic
     - 2,000,610
     - 34.8%
     - 38.1%
   * - die
     - 4,691,556
     - 31.78%
     - 38.37%

Attempts on the last misses
---------------------------

**Lane window.** Three changes, each measured on routed wiring with the sign-off's extraction
(``signoff run --only slack``; board table from ``flow/pad_spread.tcl``):

.. list-table::
   :header-rows: 1

   * - Database
     - Change
     - Lane A at slow
     - Lane B at slow
     - Sign-off's worst
   * - third pass
     - none (old 0.6 ns uncertainty)
     - -1.323 / +0.651
     - -1.351 / +0.694
     - -0.801 hold
   * - third pass
     - fall traced through the toggle register
     - -0.684 / +0.446
     - -0.687 / +0.470
     - -0.137 hold
   * - ``flow_h``
     - one launch buffer, ``sg13g2_buf_8`` taps, latches off the taps
     - -0.583 / +0.514
     - -0.603 / +0.511
     - -0.053 hold
   * - ``flow_j``
     - no launch buffer behind an ``sg13g2_buf_2`` clock tap, wide pairs on ``sg13g2_buf_16``
     - -0.512 / +0.570
     - -0.522 / +0.581
     - -0.031 setup
   * - release
     - ``sg13g2_buf_1`` clock tap, far taps on ``sg13g2_buf_16``
     - -0.533 / +0.546
     - -0.554 / +0.539
     - -0.004 hold (slow), -0.006 setup (typical)

Per bit the spread is now 1.07 to 1.09 ns against the 1.1 ns window, and the clock tap's cell moves
the centre in steps of 30 to 40 ps, so the last 4 to 6 ps need a finer knob than a cell choice, for
example a trimmed wire on the clock's tap or matched trunk wiring. The late bits of lane B are the
far end of its trunk (45 ps after the middle bits in ``flow_j``).

**Setup at slow.** The one-hot select and the end of ``sg13g2_buf_1`` fanout trees took the FIFO
read select off the worst list. What is left is the monitor reset and the FIFO's hold and pop logic
(``fifo_hold``, ``fifo_pop``) fanning out over long routed nets into ``mon_first``, ``mon_second``
and ``rd_bin_q``, through weak gates such as an ``sg13g2_and3_1`` driving 275 fF (1.5 ns at slow).

.. list-table::
   :header-rows: 1

   * - Database
     - ECO
     - Flow's extraction
     - Sign-off
   * - third pass
     - repair only
     - -0.260
     - -0.587 (30 endpoints)
   * - ``flow_h``
     - repair only
     - -0.106
     - -0.702 (11)
   * - ``flow_j``
     - drivers over 1.5 ns of slew and memory outputs buffered
     - -0.021
     - -0.370 (13)
   * - ``flow_k`` (``flow_j`` routing)
     - and 0.3 ns setup margin, memory inputs over 0.45 ns buffered
     - --
     - -0.771 (9)
   * - ``flow_k``, second ECO
     - slew bound 1.0 ns, memory inputs 0.35 ns
     - +0.063
     - setup met, hold -0.107 at the SRAM address pins
   * - release
     - as ``flow_k``'s first ECO
     - -0.049
     - -0.605 (9)

The flow's extraction reads these paths 0.3 to 0.6 ns better than the sign-off's, so every repair
stopped short. The ECO with the 1.0 ns bound closed setup at sign-off but broke hold at the SRAM
address pins after its reroute, which a second repair round on the new wiring would have to mend.
The cleaner fix is at the cause: the hold and pop terms reach about 80 registers across the
monitor's core side, and registering ``fifo_hold`` (both its terms are register outputs) would cut
the path at its root. That is an RTL change to the frozen design and was not made in this pass.

Results
-------

.. list-table:: Third pass against the release run of this pass (sign-off unless marked)
   :header-rows: 1

   * - Class
     - Third pass
     - Release run
   * - setup, ``func`` at slow
     - -0.587 ns, 30 endpoints
     - -0.605 ns, 9 endpoints (TNS -3.80 to -1.15 ns)
   * - lane window
     - -0.694 / -0.801 ns
     - -0.004 ns (hold, slow), -0.006 ns (setup, typical)
   * - slew / capacitance
     - 23 / 5 pins at slow, 1 / 1 at typical
     - 2 / 0 pins at slow, 1 / 0 at typical
   * - clock slew
     - 180 ps at typical
     - met
   * - hold in ``shift``
     - -0.405 ns, 7 endpoints
     - met at every corner
   * - DRC
     - M2.j (Metal2 31.78%)
     - clean (Metal2 37.85%)
   * - utilization (own check)
     - 54.40% routed, 1,922 hold buffers
     - 52.17% routed, 694 hold buffers
   * - checks passed
     - 25
     - 25 (the four that fail carry only the misses above and stale pending rows)
