ECO 1, first pass
=================

ECO 1 (*Dunstable-MDL specification*, section ECO 1: record tied to the light) was made on the
release 1.2 database with the stages of ``eco/Makefile``, in the working tree's build folder, whose
``build/flow`` held the release 1.2 database of the release run (``runs/release_1_2.rst``). The
patched RTL was synthesized with the release's own script (``make eco-synth``): 57 new registers, and
489 gates in the fan-in cones of the new and changed registers and of the monitor memory's port A.

Cones and placement
-------------------

The cone stage copied 160 endpoint cones from the new netlist (the new registers, the capture state
machine that Yosys encodes one-hot, its wait counter, the port A address and enable registers and
the port A data pins) and swept 212 dead gates. New cells were placed in free sites beside what they
join, with every release cell locked. Each new register went onto a leaf of its own tree and edge
with room under the fanout of 8, or onto one of nine new leaf buffers, and its arrival at slow lies
within its neighbours' range (CORE_CLK 2.72 to 2.75 ns against 2.59 to 2.83 ns). The new flops
were stitched into runs of their own tree and edge, and the falling-edge light synchronizer pair
stands after ``fall_q[1]`` in chain 0.

Routing and the fix round
-------------------------

A plain incremental route of the touched nets gave:

.. code-block:: text

   setup/func/slow: -0.5713 ns, u_core.u_csr.reset_q[2]/Q to u_core.u_monitor.rd_bin_q[0]/D; 6 endpoints
   hold/func/fast:  -0.022 ns, u_core.u_monitor.rise_q[6]/Q to u_core.u_monitor.pair_first_q[6]/D
   hold/shift/slow: -0.019 ns, u_core.u_monitor.marker_toggle_q/Q to u_core.u_monitor.u_marker_sync.stage1_q/D
   slew/func/slow:  56 pins over, worst 4.409 ns at u_moncap.a_addr[4] (at most 2.507)

The setup path is the release's own worst (+0.090 ns), the reset fan-out into the monitor FIFO's
read pointer. Its nets kept their lengths, but the new wires beside them made them 10 to 25% heavier
(net1102 from 0.216 to 0.278 pF), which the weak drivers on the path (a nand2_2 into 257 fF, buf_2
cells into 330 fF) did not carry. The touched-net repair could not see it, and ``repair_timing`` on
the routed database stopped on a neighbour's net (ODB-0373). The two hold misses are old paths whose
capture leaf took new flops. The slew misses are cone cells placed at the centre of their inputs,
far from their loads.

A fix round on the routed and extracted wiring (``eco/size.tcl``) now sizes the weak drivers on
failing setup paths in place (four cells, where they fit without moving a neighbour), buffers each
new net whose driver is over 1.5 ns of slew at slow, puts a delay cell in front of each endpoint
that still misses hold, in functional and in shift mode, and puts back the antenna diodes of the
memory inputs whose nets the sweep took. The fix round's cells and nets are then routed again.

Result
------

With the fix round, the sign-off of ``dunstable_eco1`` on the working tree's ECO database
(``build/signoff/eco1_full2``) read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route before the fix round
     - With the fix round
     - Release 1.2
   * - Setup, ``func``, CORE_CLK at slow
     - -0.571 ns (6 endpoints)
     - +0.028 ns
     - +0.090 ns
   * - Hold, ``func``, registers at fast
     - -0.022 ns
     - +0.076 ns
     - +0.078 ns
   * - Hold, ``shift``, at slow
     - -0.019 ns
     - +0.095 ns
     - +0.018 ns
   * - Slew pins over, slow
     - 56
     - 0
     - 0
   * - Lane window, worst (setup / hold at slow)
     - unchanged
     - +0.0084 / +0.0021 ns
     - +0.0084 / +0.0021 ns
   * - Skew at slow, CORE_CLK / DCO / MON_CLK
     - 0.509 / 0.494 / 0.452 ns
     - 0.521 / 0.494 / 0.445 ns
     - 0.509 / 0.481 / 0.412 ns
   * - Utilization, routed
     - not read
     - 52.43%
     - 52.07%

The lane registers and spines were not touched, and the lane window read the same at every corner
after each routing step (``make -C eco lanes-route lanes-final``). DCO skew keeps 6 ps of room: the
light toggle sits on a DCO leaf beside ``read_alive_q``'s neighbours.

Not done here: one ``make signoff`` from a clean checkout, so the stages have run in one working
build but not in a single clean run.
