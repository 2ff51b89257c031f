===============================
Dunstable-MDL integration notes
===============================

Dunstable-MDL is delivered as a whole die: pad ring, core logic and seven SRAM macros in one flat
level, ``dunstable``. Chip assembly adds the process monitor and the temperature sensor in the
keep-out that the core leaves free at its southwest corner, and the bond pads. These notes give what
assembly and the board designer need beyond *Dunstable-MDL ports and registers*, whose section Data
sheet holds the timing at the pads.

These notes describe release 1.5 (REVISION 2), ``build/flow/6_final.odb`` with its GDS
``build/flow/6_final.gds``, from its release run: ``make signoff SIGNOFF_FLAGS=--record`` in a clean
clone of commit 7c88085 (run record *Release 1.5*). Its sign-off ended in SIGNOFF PASS on
``dunstable`` (29 checks), and the project's own scripts, the TopMetal2 wide-line check among them,
passed on the same database. This is the database for chip assembly. Every measured figure below is
from that run unless it names another.

Release 1.5 is laid out on release 1.2's floorplan, so the die, the pad ring, the core, the
keep-out, the macros and the power grid stand where they stood in releases 1.2 to 1.4, and the
sizes and positions below that the floorplan fixes hold for all of them.

Pad ring
========

The die is 2,166 um square, sized by the east side's 22 pads with 2 um between them
(*Dunstable-MDL specification*, section Floorplan). The pads of each side are spread evenly between
the 180 um corner cells, 2.0 um apart on the east side, 5.7 um on the west and north sides and
24.8 um on the south side, and IO fillers close every gap so that the ring's supply rails are
continuous. Each lane clock stands in the middle of its twelve data pads, with an IO supply pair to
about four outputs.

The pinout below lists every pad cell with its side, its place on that side and the centre of the
cell in die coordinates. The west and east sides are counted from south to north, the north and
south sides from west to east. Signal pads carry their port's name, and supply pads the supply
they connect.

.. include:: pinout.rst

The kit's IO cells end in a 70 um wide pad pin, centred on the cell's outer edge, and carry no bond
pad. Assembly places one bond pad on each of the 81 pad cells. The ring has room for seven more
80 um pads (one on the west, one on the north and five on the south side), which assembly may use
for the sensors' pins. Adding pads means drawing the pad ring again.

Supplies
========

The supply pads are ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and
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
accept 3.3 V levels.

IOVDD and IOVSS run only in the pad ring, along the rails that the pad cells and fillers share. VDD
and VSS enter the core from their four pads each through the core ring, two 10 um rings on TopMetal1
and TopMetal2 with 5 um between them, 10 um outside the core. The 5 um is the kit's space beside a
TopMetal2 line wider than 5 um over a run of more than 50 um (rule TM2.bR), which the rails on the
south and north sides keep; anything drawn on TopMetal2 beside the ring must keep it too. Straps 4 um wide at 75.6 um pitch run
across the core on TopMetal1 (vertical) and TopMetal2 (horizontal) and reach the Metal1 rails of
the rows through via stacks. Over the SRAMs, Metal5 straps 3 um wide at 15 um pitch take the
supplies to the macros' Metal4 pins.

Sign-off reads a power of 60.0 mW at typical in the sustained workload (23.8 mW of it in the
clock network, 11.6 mW in the pads and 3.2 mW in the SRAMs), and a static IR drop of 0.057% on VDD
and 0.065% on VSS, against the 3% allowed on each rail. The drop is static, with ideal supplies at
the nets' TopMetal2 pin shapes (100 on VDD, 117 on VSS), and leaves out the pads' own current. Each lane draws about 6 mA
from IOVDD on average into 5 pF when its data toggle every cycle, and up to about 150 mA in the few nanoseconds after an edge when
all 13 outputs switch together (estimate), so the board should decouple IOVDD next to the east and
north sides.

Keep-out for the process monitor and temperature sensor
=======================================================

A square at the southwest corner of the core, a fifth of the core width on a side and snapped to
whole rows, is kept for the process monitor and the temperature sensor. It runs from
(238.08, 238.14) to (578.28, 578.34) um in die coordinates, 340.20 um on a side. The final stage
writes this box beside the database (``6_final.keepout``) each time the chip is built.

The box holds no cells, no signal or clock wiring and no fill on Metal1 to Metal5, and no front-end
fill on Activ or GatPoly. The hand-off LEF leaves it free of obstructions on those layers. Only the
core grid passes over it: VDD straps on TopMetal1 at x = 289.48, 365.08, 440.68 and 516.28 um and
on TopMetal2 at y = 289.54, 365.14, 440.74 and 516.34 um, VSS straps on TopMetal1 at x = 251.68,
327.28, 402.88, 478.48 and 554.08 um and on TopMetal2 at y = 251.74, 327.34, 402.94, 478.54 and
554.14 um (strap centres, each strap 4 um wide), with TopVia2 where straps of one supply cross. The
sensors take VDD and VSS from these straps through via stacks of their own. The IR-drop figures
above do not include the sensors' current, and the drop they add on those straps is theirs to
check.

The sensors' signals must reach pads outside the core, through the space of about 75 um between
the core and the pad ring (the core ring takes 35 um of it) or through extra pads. The nearest core
logic is the SPI and reset logic to the north and the monitor capture to the east.

Clocks
======

Every clock enters through an ``sg13g2_IOPadIn``, and DCO, MON_CLK and SCK then pass the test clock
muxes that select ``core_clk`` in ``test_mode``. On the delivered database, with the flow's
extraction at the slow corner that sign-off also reads (``make -C flow clock-report`` on
``6_final``, which ``make signoff`` runs), the insertion delay from each pad is:

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Sinks (rise / fall)
     - Insertion delay (ns)
     - Skew (ns)
     - Limits (ns)
   * - CORE_CLK
     - ``core_clk``
     - 4,535
     - 2.392 to 2.839
     - 0.447
     - 3.5, 0.6
   * - DCO
     - ``dco``
     - 61 / 3
     - 2.025 to 2.889
     - 0.433 / 0.004
     - 3.5, 0.5
   * - MON_CLK
     - ``mon_clk``
     - 313 / 14
     - 2.417 to 2.827
     - 0.410 / 0.182
     - 3.5, 0.5
   * - SCK
     - ``spi_sck``
     - 148 / 1
     - 2.244 to 3.053
     - 0.301 / 0
     - skew 0.5

The pads rise and fall unequally (about 0.6 ns at slow), so each clock's edges are judged apart.
The periods and duty cycles that the routed chip tolerates at each pad are in the data sheet.

Reset and start-up
==================

The chip reset is asynchronous and released on each clock through its synchronizer. The lane
registers take it synchronously on DCO edges, and the SCK domain is released on CORE_CLK, so every
clock but SCK must run while the chip leaves reset:

#. Run ``core_clk``, ``dco`` and ``mon_clk``. Hold ``test_mode``, ``scan_en``, ``trigger`` and
   ``spi_sck`` low and ``spi_cs_n`` high.
#. Hold ``rst_n`` low for at least 100 ns. The lanes show the idle code 0x800 from the next DCO
   edges, and each lane clock stops high after a whole phase.
#. Release ``rst_n``. Keep ``spi_cs_n`` high for at least 50 ns after it rises, and start the
   first frame no sooner than 75 ns after it, counted to the first rising SCK edge. A frame started
   earlier may find the SCK domain still in reset and is then lost (*Dunstable-MDL ports and
   registers*, section SPI frames). Later frames need only the usual mode-0 lead.
#. The lane clocks run at once and the data stay at 0x800 until the DAC FIFO has filled, about
   0.75 us after the DCO side's release (estimate), and STATUS[22] (``fifo_ready``) then reads 1.
   STATUS[23] (``mon_ready``) reads 1 once the MON_CLK side is out of reset. Triggers before
   ``fifo_ready`` are ignored and counted.
#. Load the table, the wave banks and the coefficients over SPI, then set CONTROL.

The CSR resets (RESET[2:0]) are level bits that the host sets with one frame and clears with a
later one, which makes each of them long enough by construction.

Board-level timing
==================

The data sheet in *Dunstable-MDL ports and registers* gives every interface's figures at the pads,
at the slow and the fast corner. The board adds its own trace delays between the chip's pads and
the other side's pins.

DAC lanes
   Each lane carries a sample per DCO cycle, data switching with the falling edge of its lane
   clock and taken by the DAC on the rising edge. The lane clock is DCO inverted, so its low phase
   follows the DCO's high phase. Lane A and the ``dco`` input are on the east side and lane B on
   the north side, so the board routes lane B's traces round the north-east corner. Within a lane
   the traces must match to 0.1 ns, and the two lanes need no matching to each other.

Monitor ADC
   The ADC's valid window of 2.5 ns on each side of every ``mon_clk`` edge holds at the chip's
   pads, so it must include the board's skew between ``mon_clk`` and ``mon_d``. The pads are on
   the south side with ``mon_clk`` in the middle of the data. The board may add no more skew than
   the smallest of the monitor margins in the data sheet at the slow corner.

SPI
   Mode 0 at up to 20 MHz. MISO is always driven, also while ``spi_cs_n`` is high, so on a shared
   bus it needs an external buffer enabled by chip select.

Trigger
   ``trigger`` is asynchronous and passes a two-flop synchronizer on CORE_CLK. It must stay high
   for at least 20 ns and low for at least 20 ns between pulses. A trigger during a shot, or before
   ``fifo_ready``, is ignored and counted.

Scan
====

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
       ``mon_clk`` and ``spi_sck`` are not used and are held low; ``rst_n`` reaches every flop
       directly
   * - capture
     - 1
     - 0
     - as ``shift``, one or more ``core_clk`` pulses

There are four chains, ``scan_in[k]`` to ``scan_out[k]``, with 1,262 flops each in placement
order. Falling-edge registers stand in runs of their own, and nine lockup latches join the clock
trees. The chains do not invert. The eight spare flops stand outside
the chains with their inputs tied. In ``test_mode`` the CSR domain resets and the chip-select clear
are masked and the reset synchronizers pass ``rst_n`` straight through, so a pattern controls every
chain flop through the chains and ``rst_n`` alone. Clock gates are held open by ``scan_en``. The
SRAM macros are outside the chains and are tested over SPI. The chains exist only in the stitched
netlist of the hand-off, and the RTL ties ``scan_out`` to 0.

The tester shifts as the shift constraints assume:

* ``test_mode`` and ``scan_en`` high, ``rst_n`` and ``spi_cs_n`` high, ``trigger``, ``spi_mosi``
  and ``mon_d`` low, held still for the whole shift;
* ``core_clk`` at 40 ns (25 MHz);
* ``scan_in[3:0]`` driven between 5 and 10 ns after each rising ``core_clk`` edge, since a chain's
  first register may stand across the die behind the whole clock tree;
* ``scan_out[3:0]`` strobed 5 ns before the next rising edge, 35 ns after the last.

A bit at ``scan_in[k]`` appears at ``scan_out[k]`` after 1,261, 1,262, 1,261 and 1,261 cycles. A chain's latency can be one cycle shorter than its flop count, because a falling-edge
register in it captures half a cycle early. The hand-off lists every chain element by element (see
Hand-off). The data sheet gives the chip's margins on this protocol.

Release 1.5
===========

Release 1.5 carries the repairs of *Dunstable-MDL specification*, section Release 1.5: lock-in tied
to the light, and is laid out anew from synthesis, so the timing at the pads is that of its own data
sheet. Its ports, pads and pad positions are those of release 1.4.

Host software tells the two apart by REVISION, which reads 1 on release 1.4 and 2 on release 1.5.
The lock-in's t = 0 now follows the light of shot sample 0, so a host calibrated on release 1.4
must measure the window offset W and then the set points again (*Dunstable-MDL ports and
registers*, section Registers). C and D keep their calibration.

The flow places the revision tie pairs and eight groups of spare cells after the clock trees, in
stage ``4_4_spares``. *Dunstable-MDL specification*, section ECO 2: revision register and spare
cells, gives their contents. The table below is written from the release database by
``eco/spare_table.py`` (``make views-docs``). Its first line names the run. The check fails if a
group's input is not tied by a tie cell of its own group, if an output drives anything, or if the
DCO group stands nearer than 60 um to the DCO tree or a lane spine. Every group stands 85.2 um or
more from the DCO tree.

.. include:: spare_cells.rst

Metal-only changes
==================

A fix after first silicon takes spare cells and changes only metal and via layers, so the base
layers of release 1.5 stay as they are.

* Make the change as a script on release 1.5's database, ``build/flow/6_final.odb``: reconnect the
  spare cells' inputs and outputs, reroute only the changed nets, and redo fill and extraction.
* Step REVISION from 2 to 3 in the same change. Each bit's pair stands in
  ``u_core.u_csr.gen_revision[k]``, and a bit is changed by moving the bit's Metal1 connection from
  one tie cell of the pair to the other.
* Give its sign-off configuration ``[frozen] keep = ["base_layers"]`` with ``start`` at the release
  1.5 database, on top of the ports, pins, pin order, outline and placement, so that the check
  proves that no base layer changed.
* After a fix that uses a DCO or MON_CLK spare flop, read the tree's skew again with the clock
  report on the new extraction before accepting it. A new leaf on the DCO tree can take the room
  that its skew has left (section Open limitations).

Hand-off
========

``make views`` builds the hand-off views of release 1.5's database, ``build/flow/6_final.odb``
with its GDS, into ``build/views``. It fails at once if the database or its GDS is missing, fails
if any step fails or leaves an empty file, and takes about two minutes. ``make views-docs``
measures the data sheet and writes the pinout above and the spare-cell table from the same
database, into the generated files that this document and *Dunstable-MDL ports and registers*
include. ``VIEWS_RUN`` names the run in their first lines. The views of releases 1.2 to 1.4 are
built at commit 2b23457.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - View
     - File
     - Contents
   * - GDS
     - ``dunstable.gds``
     - the whole die as the flow streamed it: pad ring with corners and fillers, core, SRAM
       macros, metal and front-end fill; the keep-out empty on Metal1 to Metal5; no bond pads
   * - LEF
     - ``dunstable.lef``
     - the die as one block: its outline, the 57 signal ports on the pad pins at the die edge
       (Metal5), VDD and VSS on the core grid, obstructions drawn from the shapes and the keep-out
       open on Metal1 to Metal5; IOVDD and IOVSS are pins without shapes, since they exist only in
       the pad ring
   * - Liberty
     - ``dunstable_slow.lib``, ``_typ``, ``_fast``
     - an interface timing model in ``func`` at each corner, each written in a session of its own
       on that corner's parasitics; the lane clocks appear as outputs timed from ``dco``. The
       model is written without the board drivers of the constraints (the strong buffer on every
       input), because the model generator counts an input's driving cell into every arc from it
       and would read hold at the board's receivers better than it is. The board's own driver is
       the user's to add
   * - netlist
     - ``dunstable.v``, ``dunstable_lvs.v``
     - the routed netlist with pad cells, SRAM macros, scan chains, lockup latches, hold buffers
       and spare groups, and the same with supply connections for LVS
   * - SPEF
     - ``dunstable_slow.spef``, ``_typ``, ``_fast``
     - the routed wiring extracted by OpenROAD with the platform's rules; those rules hold one RC
       model, so the three files carry the same wiring and only the cell views differ by corner
   * - SDC
     - ``dunstable_func.sdc``, ``dunstable_shift.sdc``
     - the constraints of each mode as the timer resolved them, with propagated clocks; the written
       reason of every exception stands in the project's constraint files
   * - scan chains
     - ``scan_chains.txt``, ``scan_chains.csv``
     - ports, length, latency and lockup latches of each chain, and its elements in shift order
       with edge and functional clock
   * - pinout
     - ``pinout.csv``
     - the pinout table above

The views stay in the build folder. If the design is not signed off when it is handed over, they
come from the best routed database, and the README says so.

Open limitations
================

Release 1.5's run meets every target that its sign-off and the project's own checks judge.

These points remain outside the sign-off:

* **LMS alignment.** The record's start spreads over the longer MON_CLK half-cycle (on the chip
  bench 9.6 ns at 50% duty and 10.6 ns at 45/55), and up to half a sample of misalignment can
  remain after the host calibrates C and D. For shapes with content up to the Nyquist rate the
  reference model estimates that this residual can keep the LMS from converging (*Dunstable-MDL
  specification*, section ECO 1: record tied to the light). The host should low-pass its target
  shapes and check LMS_ERROR after calibration.
* **First frame after reset.** The first SPI frame after a chip reset needs the 75 ns lead of the
  reset sequence above. The proofs of the SPI and monitor crossings rest on properties that the
  unit benches check.
* **DCO skew.** DCO's tree keeps 67 ps of its 0.5 ns skew limit at slow (section Clocks), from
  ``scan_lockup_2`` at 2.025 ns to ``read_ptr_q[2]`` of the DAC FIFO at 2.458 ns. A fix that adds
  a leaf to the DCO tree must read it again.
* **Lane window.** Lane B stands 0.6 ps inside the window at the worst corner: sign-off reads
  +0.0006 ns of setup at typical (``lane_b_d[11]``) and +0.0007 ns of hold at slow
  (``lane_b_d[6]``), as the lane trim read it. A metal-only change near the lane spines or pads
  must read the window again.
* **SRAM read clocks.** The tree step places the SRAM clocks on a coarse estimate (design review
  G21). On this database they stand at 2.392 to 2.566 ns at slow among registers at 2.488 to
  2.839 ns, and the monitor memory's read into ``mon_word[3]`` is the worst setup path at slow,
  +0.132 ns by sign-off.
