===============================
Dunstable-MDL integration notes
===============================

Dunstable-MDL is delivered as a whole die: pad ring, core logic and seven SRAM macros in one flat
level, ``dunstable``. Chip assembly adds the process monitor and the temperature sensor in the
keep-out that the core leaves free at its southwest corner, and the bond pads. These notes give what
assembly and the board designer need beyond *Dunstable-MDL ports and registers*.

Pad ring and supplies
=====================

The die is 2,166 um square, sized by the east side's 22 pads with 2 um between them
(*Dunstable-MDL specification*, section Floorplan). The pads of each side are spread evenly between
the 180 um corner cells, 2.0 um apart on the east side, 5.7 um on the west and north sides and
24.8 um on the south side, and IO fillers close every gap so the ring's supply rails are continuous.
The pad order is:

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Side
     - Direction
     - Pads in order
   * - west
     - south to north
     - ``scan_out[3:0]``, ``scan_in[3:0]`` (bit 3 first), ``scan_en``, ``test_mode``, IOVSS, IOVDD,
       ``trigger``, ``rst_n``, ``core_clk``, VSS, VDD, ``spi_miso``, ``spi_mosi``, ``spi_cs_n``,
       ``spi_sck``
   * - east
     - south to north
     - VDD, VSS, ``lane_a_d[0:2]``, IOVDD, IOVSS, ``lane_a_d[3:5]``, IOVDD, ``lane_a_ck``, IOVSS,
       ``lane_a_d[6:8]``, IOVDD, IOVSS, ``lane_a_d[9:11]``, ``dco``
   * - north
     - west to east
     - VDD, VSS, ``lane_b_d[0:2]``, IOVDD, IOVSS, ``lane_b_d[3:5]``, IOVDD, ``lane_b_ck``, IOVSS,
       ``lane_b_d[6:8]``, IOVDD, IOVSS, ``lane_b_d[9:11]``
   * - south
     - west to east
     - VDD, VSS, IOVDD, IOVSS, ``mon_d[0:5]``, ``mon_clk``, ``mon_d[6:11]``

Each lane clock stands in the middle of its twelve data pads, with an IO supply pair to about four
outputs. The supply pads are ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and
``sg13g2_IOPadIOVss``, named ``u_vdd_<side><k>`` and so on:

=======  ====  ====  ======  ======
Side     VDD   VSS   IOVDD   IOVSS
=======  ====  ====  ======  ======
west     1     1     1       1
east     1     1     3       3
north    1     1     3       3
south    1     1     1       1
total    4     4     8       8
=======  ====  ====  ======  ======

VDD is the 1.2 V core supply (1.08 V to 1.32 V over the corners) and IOVDD the 3.3 V IO supply
(3.0 V to 3.6 V). Every signal is 3.3 V CMOS at the pins, so the DAC, the ADC and the SPI host must
accept 3.3 V levels. The core draws about 42 mA from VDD (estimate), about 10 mA per VDD pad. Each
lane draws about 6 mA from IOVDD on average into 5 pF when its data toggle every cycle, and up to
about 150 mA in the few nanoseconds after an edge when all 13 outputs switch together (estimate), so
the board should decouple IOVDD next to the east and north sides.

The kit's IO cells end in a 70 um wide pad pin on their outer edge and carry no bond pad. Assembly
places one bond pad on each of the 81 pad cells. The ring has room for seven more 80 um pads (one on
the west, one on the north and five on the south side), which assembly may use for the sensors'
pins. Adding pads means drawing the pad ring again.

Keep-out for the process monitor and temperature sensor
=======================================================

A square at the southwest corner of the core, a fifth of the core width on a side and snapped to
whole rows, is kept for the process monitor and the temperature sensor. With the built outline (a
1,651.86 um core centred in the 2,166 um die) it is 332.64 um square and runs from (256.8, 257.04)
to (589.44, 589.68) um in die coordinates. The outline is drawn again from each synthesis, so the
hand-off LEF leaves the keep-out free of obstructions on Metal1 to Metal5, and the final box can be
read from it.

The keep-out holds no cells, no signal wiring and no clock wiring on Metal1 to Metal5. The TopMetal1
and TopMetal2 straps of the core grid pass over it, so the sensors can take VDD and VSS from them
through via stacks. The static IR-drop figure of the sign-off does not include the sensors' current,
and the drop they add on those straps is theirs to check. Their signals must reach the pads outside
the core, through the space of about 77 um between the core and the pad ring (the core ring takes
34 um of it) or through extra pads. The nearest core logic is the SPI and reset logic to the north
and the monitor capture to the east.

Board-level timing
==================

Times below are at the chip's pads. The limits are in *Dunstable-MDL ports and registers*, section
Ports, and the figures that sign-off will measure are in the two tables at the end.

DAC lanes
   Each lane carries a sample per DCO cycle, data switching with the falling edge of its lane clock
   and taken by the DAC on the rising edge. The lane clock is DCO inverted, so its high phase is the
   DCO's low phase. Setup at the DAC is the DCO high time less the pad spread and the trace
   mismatch, and hold is the DCO low time less the same. With a 50% DCO and traces matched to 0.1 ns
   that leaves 10 - 0.6 - 0.1 - 3.0 = 6.3 ns of setup margin and 10 - 0.6 - 0.1 - 1.5 = 7.8 ns of
   hold margin (estimate). The DCO high time must therefore stay above 3.7 ns and its low time above
   2.2 ns. Lane A and the ``dco`` input are on the east side and lane B on the north side, so the
   board routes lane B's traces round the north-east corner. The two lanes need no matching to each
   other.

Monitor ADC
   The valid window of the ports table holds at the chip's pads, so it must include the board's skew
   between ``mon_clk`` and ``mon_d``. The pads are on the south side with ``mon_clk`` in the middle
   of the data.

SPI
   Mode 0 at up to 20 MHz, with the input and output delays of the ports table. From the kit's
   Liberty, SCK to MISO at the pad is about 8 ns at the slow corner into 5 pF (estimate), so at
   20 MHz the host's 10 ns leaves about 7 ns of the 25 ns half period. MISO is always driven, also
   while ``spi_cs_n`` is high, so on a shared bus it needs an external buffer enabled by chip
   select.

Trigger and reset
   ``trigger`` is asynchronous, with the minimum pulse widths of the ports table. ``rst_n`` is
   asynchronous. Its minimum length is given in *Dunstable-MDL specification*, section Resets, and
   it must be held with DCO and MON_CLK running, because the lane outputs are reset on DCO edges.

Scan ports and modes
====================

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks and resets
   * - ``func``
     - 0
     - 0
     - every clock from its own pad; ``scan_out`` drives 0
   * - ``shift``
     - 1
     - 1
     - ``core_clk`` at up to 25 MHz clocks every domain through the test clock muxes; ``dco``,
       ``mon_clk`` and ``spi_sck`` are not used and should be held low; ``rst_n`` reaches every flop
       directly
   * - capture
     - 1
     - 0
     - as ``shift``, one or more ``core_clk`` pulses

There are four chains, ``scan_in[k]`` to ``scan_out[k]``, balanced and ordered by placement, with
1,243 flops each in the placed design. Falling-edge registers come first in their chains, and lockup
latches join clock trees. In ``test_mode`` the CSR domain resets and the chip-select clear are
masked, so a pattern controls every flop through the chains and ``rst_n`` alone. Clock gates are
held open by ``scan_en``. The SRAM macros are outside the chains and are tested over SPI. The chains
exist only in the stitched netlist of the hand-off. The RTL ties ``scan_out`` to 0.

Hand-off
========

The Makefile builds the hand-off views from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - GDS
     - the whole die: pad ring with corners and fillers, core, SRAM macros, fill; the keep-out empty
       on Metal1 to Metal5; no bond pads
   * - LEF
     - the die as one macro: its outline, a pin on each pad cell's pad pin, obstructions over the
       rest, and the keep-out left open
   * - Liberty
     - an interface timing model of the chip in ``func`` mode at the slow, typical and fast corners
   * - netlist
     - the routed and stitched Verilog netlist with pad cells, SRAM macros, scan chains, lockup
       latches and hold buffers
   * - SPEF
     - extracted parasitics of the routed design at each corner
   * - SDC
     - the constraints by mode, ``func`` and ``shift``, with the written reason of every exception
   * - pinout
     - the pad order above, with the pad cell and die coordinates of each pad

If the design is not signed off when it is handed over, the views come from the best routed
database, and the README says so.

Tables for the board designer
=============================

Both tables are filled from the routed design. Until then their figures read "to be measured", and
the last column names the run that will fill them.

Pad spread per lane
-------------------

The spread is each data pad's switching time minus the clock pad's falling edge, over all twelve
data bits, rising and falling.

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 22 32

   * - Lane
     - Corner
     - Earliest data edge
     - Latest data edge
     - Filled by
   * - A
     - slow
     - to be measured
     - to be measured
     - pad-spread script on the routed database
   * - A
     - fast
     - to be measured
     - to be measured
     - pad-spread script on the routed database
   * - B
     - slow
     - to be measured
     - to be measured
     - pad-spread script on the routed database
   * - B
     - fast
     - to be measured
     - to be measured
     - pad-spread script on the routed database

Interface timing
----------------

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Parameter
     - Slow
     - Fast
     - Filled by
   * - lane data valid before lane clock rising edge, 50% DCO
     - to be measured
     - to be measured
     - sign-off timing, ``func``
   * - lane data valid after lane clock rising edge, 50% DCO
     - to be measured
     - to be measured
     - sign-off timing, ``func``
   * - ``dco`` to lane clock falling edge, both lanes
     - to be measured
     - to be measured
     - sign-off timing, ``func``
   * - ``mon_d`` setup to ``mon_clk`` edge, required
     - to be measured
     - to be measured
     - sign-off timing, ``func``
   * - ``mon_d`` hold after ``mon_clk`` edge, required
     - to be measured
     - to be measured
     - sign-off timing, ``func``
   * - ``spi_mosi``, ``spi_cs_n`` setup to ``spi_sck`` rising, required
     - to be measured
     - to be measured
     - sign-off timing, ``func``
   * - ``spi_mosi``, ``spi_cs_n`` hold after ``spi_sck`` rising, required
     - to be measured
     - to be measured
     - sign-off timing, ``func``
   * - ``spi_sck`` falling to ``spi_miso`` valid, 5 pF
     - to be measured
     - to be measured
     - sign-off timing, ``func``
   * - ``core_clk`` to ``scan_out``, 5 pF
     - to be measured
     - to be measured
     - sign-off timing, ``shift``
