Port registers fenced by their pads
===================================

The plan puts each lane's registers under their own pads in a strip about 60 um deep
along the north and east edges, and the ADC capture registers beside the south pads.
The placer did neither unaided. In the first placement of the 6-tap netlist the lane
pads spread by up to +2.96 ns against the +-0.6 ns target (:doc:`pad_spread_place`), and
the worst setup endpoint after repair was an ADC capture register::

    final |  5 |  62 |  39 |  0 |  23 |  +0.1% |  -0.065 |  -0.2 |  -0.3 |  6 | u_core.u_monitor.rise_q\[10\]$_DFF_PN0_/D

A new stage, ``flow/port_regions.py``, now runs between the power grid and global
placement. It finds the registers by query on the netlist: back from each lane pad's
``c2p`` pin through its gate to the registers, and forward from each ``mon_d`` pad's
``p2c`` pin to the rising- and falling-edge capture registers. Each pad gets an
exclusive fence of 28.8 by 15.12 um (four rows) at the core edge facing it, centred on
the pad's pin, and its cells join the fence's group. That makes 26 lane fences and 12
ADC fences. The same netlist was placed before and after.

Faults found on the way
-----------------------

- **No rows along the south edge.** The keep-out step removed every row that touched the
  keep-out, and below the monitor memory's halo the rows ran the full core width, so the
  bottom 57 um of the core had no rows at all. Only the part of such a row inside the
  keep-out is removed now.
- **The drive capture memory stood on the south edge** over ``mon_d[7]`` to ``mon_d[11]``::

    port_regions: the fence of u_pad_mon_d_10 (1801.44, 257.04, 1830.24, 272.16) overlaps u_core.u_lms.u_drvcap.u_macro

  It now stands 98.28 um up (strip and halo), like the monitor memory, and the floorplan
  check keeps macros out of that strip east of the keep-out.
- **Global placement diverged with the fences** (``GPL-0304 RePlAce diverged at initial
  iteration``). The placer counted the keep-out's blockage in every fence::

    [INFO GPL-0015] Region area:                   435.456 um^2
    [INFO GPL-0017] Fixed instances area:       110649.370 um^2
    [INFO GPL-0019] Utilization:                    -0.134 %

  The keep-out has no rows, so the blockage is lifted for global placement and put back
  after it. The floorplan check still finds it in the placed database.
- **One tie cell for the whole chip.** Synthesis leaves a single ``sg13g2_tiehi``. In the
  first placement (8 taps) its net reached the tied input of every lane data gate with a
  5.7 ns slew, and the timer carried that to the gate's output as a 1.94 ns edge, against
  0.77 ns from the data input. The new
  stage runs ``repair_tie_fanout`` first (326 ``tiehi``, 670 ``tielo``), and each lane data
  gate's own tie goes into its fence.
- **The scan chain loaded the lane launch.** With the fences in, lane A bit 5's register
  drove 0.257 pF of chain wire to its next scan flop, and its rising output took
  1.32 ns. Each fenced register now passes the chain on through a ``sg13g2_buf_1`` in its
  fence (52 buffers).
- **The lane gate drove the pad directly.** The 30 mA pad's rising delay at the slow
  corner grows from 3.07 to 3.36 ns (2 pF) as its input edge slows from 0.02 to 0.64 ns,
  while the falling delay moves from 3.12 to 3.16 ns, and ``sg13g2_xnor2_1`` gave 0.3 to
  0.9 ns edges. Every lane pad, clock and data alike, now gets the same ``sg13g2_buf_8``
  in its fence.

Before and after
----------------

Slow corner, ideal clocks, parasitics estimated from placement. Both runs took the same
synthesized netlist (535,651 um2 of logic, 4,972 flops).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS (ns)
     - -0.062
     - -0.016
   * - TNS (ns)
     - -0.345
     - -0.122
   * - Hold, not repaired (ns)
     - -0.435
     - -0.452
   * - Worst ADC capture setup slack (ns)
     - -0.065
     - +0.61
   * - Lane spread, slow, worst early and late (ns)
     - -1.660, +2.959
     - -0.494, +0.598
   * - Lane spread, fast, worst early and late (ns)
     - -0.652, +1.592
     - -0.190, +0.511
   * - Placed area (um2)
     - 1,300,798
     - 1,310,164
   * - Utilization
     - 49.7%
     - 50.1%

The floorplan check was not run on the "before" database, so its utilization is the
placed area over the same core less the keep-out.

Before the pad drivers and scan buffers, the fences alone (with the tie and row fixes)
gave -0.710 and +2.131 ns at slow and -0.281 and +0.993 ns at fast, so the placement was
not the whole story. The worst endpoints after the fences are the SPI receive registers'
reset recovery (-0.02 ns) and one FIR register (-0.01 ns). The flow from synthesis to the
floorplan check took 1 min 50 s on 4 threads.

The floorplan check now also holds every lane and ``mon_d`` pad to a fence inside its
edge strip, with a register in it and every member inside. On the database with the
lane A bit 5 register moved away it failed as it should::

    FLOORPLAN FAIL: u_core.u_dac_fifo.g_lane_gate\[5\].u_lane_a_d.a$_SDFF_PN0_ stands outside the fence of u_pad_lane_a_d_5

Not checked
-----------

The DCO tree and its spine for each lane, the MON_CLK branch to the capture registers,
hold at the ADC pins and hold repair all wait for clock tree synthesis. Global routing,
overflow and DRC were not run. The fences are sized for the cells they hold today; a
larger scan flop or a second gate would need a wider fence.
