First placement of the full RTL
===============================

The full core synthesized to 41,024 logic cells and 601,486 um2 without ABC's
35,559 buffers, close to the plan's 600,000 um2. It has 5,309 flops, and the swap to
``sg13g2_sdfrbp_1`` adds 105,959 um2. With the 15% growth allowed for the tree and
repair, the floorplan drew a 1,701 um core (keep-out 340 um) in a 2,166 um die, and
placement ends at 49.6% utilization. The flow took 2 min 19 s from RTL to detailed
placement on 4 threads.

Before: a crossing bound counted the pin's own input delay
-----------------------------------------------------------

The first run ended at -13.141 ns on one path::

    u_core.u_clock_reset.u_cs_sync.stage1_q$_DFF_PN0_/D    8.26   21.40  -13.14 (VIOLATED)

``spi_cs_n`` carries a 20 ns input delay against the falling SCK edge, and it also
enters the CORE_CLK domain through a synchroniser. The SCK to CORE_CLK bound of
8.695 ns counts from the SCK edge, so it held the 20 ns outside the chip against a
bound meant for the wire. The chip-select crossing now has its own bound of
20 + 8.695 ns, with its reason in the constraints.

After
-----

Only the placement stage was run again (1 min). Slow corner, ideal clocks, wire
parasitics estimated from placement:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst endpoint
     - Slack (ns)
   * - CORE_CLK
     - ``u_core.rd_data[10]``
     - -0.090
   * - MON_CLK
     - ``u_core.u_monitor.rise_q[11]`` from ``mon_d[11]``
     - -0.088
   * - asynchronous
     - ``u_core.u_spi_slave.tx_shift[5]`` (recovery)
     - -0.01 or better

WNS is -0.090 ns and TNS -0.340 ns, inside the -0.43 ns target for this stage.

What the worst paths need from the RTL
--------------------------------------

- ``rd_data`` in ``csr``: the path starts at the request address register
  (``req_addr``, seen as ``cap_addr[2]``), decodes it through a buffer tree of fanout
  40 and then selects ``reg_rdata`` through about 19 levels before ``rd_data``. The
  register read mux decodes and selects in one cycle. The CSR may answer within 40
  core cycles, so registering the decoded select, or ``reg_rdata`` itself, one cycle
  earlier removes this path at no cost to the interface.
- ``rise_q`` and ``fall_q`` in ``monitor``: the path is the ADC pin budget (7.5 ns
  input delay, 2.5 ns window). The pad takes 0.74 ns and the wire to the capture
  registers about 0.45 ns, with two buffers. Nothing in the RTL limits it. The
  registers must stand beside the south pads, which the placer did not do unaided,
  so the next floorplan step is a region for them next to the ``mon_d`` pads. The
  MON_CLK latency after the tree will also move this figure.

Not checked
-----------

Hold (-0.408 ns with ideal clocks) waits for the tree and its repair. The lane pad
spread, the clock tree, global routing, overflow and DRC were not run. Timing was
read at the slow corner only.
