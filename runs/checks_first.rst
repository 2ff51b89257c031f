First runs of the project checks
================================

Three of the project's own checks now run from ``checks/Makefile``: the scan shift
simulation through every chain, the four-state reset simulation, and the utilization of a
database. Each was run on the placed database of the 6-tap netlist
(``build/flow/3_3_place.odb``) and once on a bad input from ``tests/cases/``, on which it
must fail. ``make -C checks all`` runs the three checks and ``make -C checks selftest``
runs the bad inputs, where every target passes only when its check fails with its own
message. Both took under half a minute.

Scan shift
----------

``make -C checks scan-shift`` writes a Verilog netlist of the database with
``write_verilog``, traces the four chains in it from each ``scan_in`` pad to its
``scan_out`` pad (``checks/scan_chains.py``), and simulates shift at the pins in Icarus
with the kit's cell, pad and SRAM models. The pins are held at ``test_mode`` = 1,
``scan_en`` = 1, ``rst_n`` high and ``spi_cs_n`` high, with ``core_clk`` at 40 ns as the
only clock. Every flop starts unknown. A 160-bit pattern, random after a leading 0011, goes
into each chain, and each bit must come out of ``scan_out`` exactly one chain latency
later.

The trace follows each flop's clock back through the tree, the clock gates and the test
clock muxes, and stops with an error if it doesn't reach the ``core_clk`` pad with the muxes
selected by ``test_mode``. It also fails on a flop in no chain, a fork, or a scan enable
that doesn't come from ``scan_en``. The latency follows from the chain's order. A chain
that starts on falling-edge flops returns its first bit one cycle before its flop count,
because its first flop captures half a cycle after ``scan_in`` changes. Lockup latches add
no cycle.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Falling edge
     - Lockup latches
     - Latency (cycles)
     - Wrong bits of 160
   * - 0
     - 1,243
     - 12
     - 2
     - 1,242
     - 0
   * - 1
     - 1,243
     - 0
     - 2
     - 1,243
     - 0
   * - 2
     - 1,243
     - 1
     - 3
     - 1,242
     - 0
   * - 3
     - 1,243
     - 2
     - 3
     - 1,242
     - 0

The counts agree with ``build/flow/reports/scan_chains.txt``. With chip select high in
shift, the SPI frame flops in chain 3 (bit counter, receive shift register, MISO) shift
like every other flop, which is the case that R12 of the design review asks for.

The bad input ``tests/cases/scan_cs_clear.py`` puts the R12 fault back into a copy of the
database. It drives the reset pins of the 38 SPI frame flops from an inverter on the
``spi_cs_n`` pad, so chip select high clears them in test mode as well::

   chain 2: latency 1242 cycles, 160 bits, 0 wrong (0 unknown)
   chain 3: latency 1242 cycles, 160 bits, 74 wrong (0 unknown)
   FAIL: 74 bits wrong

The first version of the testbench read ``scan_out`` at the wrong phase of the clock. The
three chains that start on a falling-edge flop passed by chance and chain 1 failed with 72
wrong bits, every one a single-cycle shift. The bench now steps on the clock's rising
edges. The run shows that the exact latency is checked and that a chain one stage short
can't pass.

The kit's flop and latch models switch ``Q`` in zero time. The check therefore simulates
with a copy of the cell models, generated under ``build/checks/models/``, in which the
flops' and latches' ``Q`` outputs have 0.1 ns of delay. On the placed database (no clock
tree yet) the chains passed with the plain models too. We also ran the check on the first
clock-tree database (``build/flow/4_1_cts.odb``). It passed with the delayed models, but
with the plain ones every chain lost bits (80, 74, 73 and 78 of 160), because a flop behind
a deeper branch of the tree captured its neighbour's new value.

Four-state reset
----------------

``make -C checks xprop`` simulates ``dunstable`` in Icarus three times: the RTL, the
synthesized netlist ``build/flow/1_synth.v``, and the netlist of the placed database with
its scan flops. Each run starts with every flop unknown, with ``core_clk``, ``dco`` and
``mon_clk`` running at unrelated phases, ``test_mode`` and ``scan_en`` low and ``spi_cs_n``
high. SCK is held low, since it runs only in frames. After 200 ns ``rst_n`` goes low for
100 ns, the minimum that the specification gives under Resets. From 100 ns after the
release to 1,000 ns after it, the outputs are read every nanosecond. ``spi_miso``,
``scan_out``, ``lane_a_ck`` and ``lane_b_ck`` must never be unknown, and both lane clocks
must run. Both lanes' data must read 0x800 until 500 ns after the release. The DAC FIFO
can't be full sooner, because 32 entries need 64 issued samples (556 ns).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Unknown reads
     - Lane data not 0x800
     - Lane clock edges
     - Result
   * - RTL
     - 0
     - 0
     - 45
     - pass
   * - ``1_synth.v``
     - 0
     - 0
     - 45
     - pass
   * - placed, with scan
     - 0
     - 0
     - 45
     - pass

A run that read from the release itself, without the 100 ns allowance, also passed on the
RTL and the synthesized netlist. The placed netlist from the clock-tree database passed as
well. Each simulation took a few seconds.

The bad input ``tests/cases/xprop_lane_toggle_no_reset.sed`` removes the reset of lane A's
clock toggle register from a copy of ``dac_fifo.sv``. The check then fails on the RTL::

   reset 100 ns, outputs read from 100 to 1000 ns after the release: 900 unknown, 0 not idle, 0 lane clock edges
   lane clocks not running
   FAIL: outputs unknown or lanes not idle after reset

Utilization
-----------

``make -C checks utilization`` (``checks/utilization.py``) counts the cell area without
fill, decap and the pad ring, and the macro area, over the core area less the keep-out. It
finds the keep-out as the placement blockage on the core's southwest corner, and fails when
there is none, when its side is more than 1% off a fifth of the core width, or when
utilization is over 52%. The specification judges utilization on the final database, so
a placed database below the target passes, and the check prints how far below it is.

.. list-table::
   :header-rows: 1

   * - Database
     - Core (um)
     - Keep-out (um)
     - Cells (um2)
     - Macros (um2)
     - Utilization
     - Result
   * - ``3_3_place.odb``
     - 1,651.68 x 1,651.86
     - 332.64 x 332.64
     - 681,195
     - 628,970
     - 50.05%
     - pass
   * - bad input
     - 1,651.68 x 1,651.86
     - 332.64 x 332.64
     - 749,235
     - 628,970
     - 52.65%
     - fail

The figure agrees with the flow's floorplan check (50.1%). The bad input
``tests/cases/utilization_crowded.py`` adds 1,500 unconnected ``sg13g2_buf_16`` to a
copy of the placed database.

Not checked
-----------

- The scan simulation has no delays beyond the 0.1 ns on the flops, so it proves the
  chains' connections and the shift-mode controls, not shift timing. Capture cycles
  (``scan_en`` low) were not simulated.
- No routed database exists yet. The scan check ran on the placed and the clock-tree
  databases, and utilization only on the placed one, which is 1.95 points under the target.
- After the DAC FIFO fills, the lanes carry codes computed from the interpolation table.
  The SRAM models start unknown, so these codes are unknown in simulation and are not
  judged.
- The reset check uses one set of clock phases, and SCK does not run during the reset.
