Flow bring-up on a stand-in core
================================

The flow was first run before the core RTL was complete, on a small stand-in core
(kept only in the build folder) that holds the seven SRAM wrappers with the plan's
instance names, the real top with its pad ring, and a few registers in each clock
domain. The core was forced to the planned 1,570 um so that the pad ring, macro
places, keep-out and scan chains could be judged at full size.

Three faults were found and fixed in the flow:

- Yosys could not read the top, because the pads' Verilog declares every pin
  ``inout`` and SystemVerilog forbids that on an output variable. The flow now reads
  a copy of the pad declarations with the ``pad`` pin turned, made in the build folder.
- Before the DCO tree exists the lane ports' ideal clocks asked the repair for about
  5.7 ns (``-5.734 slack (VIOLATED)`` on ``lane_b_d``) that the pads take on data and
  clock alike. The placement stage now leaves the lane ports out; they are judged pin
  against pin once the tree is built.
- The floorplan check lost the chains where repair had upsized a scan flop to
  ``sg13g2_sdfrbp_2`` or buffered its ``Q``. It now follows buffers and accepts every
  drive of the scan flop and latch.

The check was then run once on a spoiled copy of the placed database (``u_wave0``
mirrored, the lane A clock pad swapped with bit 0, a cell moved into the keep-out, and
one ``SCD`` pin cut). It failed as it should::

    FLOORPLAN FAIL: _12685_ lies in the keep-out (296.64, 294.84, 614.16, 612.36)
    FLOORPLAN FAIL: lane a clock pad has 0 data pads on one side and 12 on the other
    FLOORPLAN FAIL: u_wave0 is MX, the plan turns it R0 to face its logic
    FLOORPLAN FAIL: u_wave2 overlaps u_wave0
    FLOORPLAN FAIL: chain 0 does not reach scan_out[0]
    FLOORPLAN FAIL: 207 scan flops are on no chain, for example spi_miso_out$_DFF_NN0_

On the unspoiled database it passed with 4 chains, 8 lockup latches and 34.5%
utilization (the stand-in core is small).
