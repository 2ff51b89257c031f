Clock trees and the lane spines
===============================

The trees are built by ``flow/clock_tree.tcl`` (stage ``4_1_cts``) on the placed
database, at the slow corner, with leaf clusters of at most 8 sinks for the kit's
fanout limit. Test mode is held off, so the DCO, MON_CLK and SCK trees start at their
test clock muxes. ``flow/cts_repair.tcl`` (``4_2_cts_repair``) then sets
``::clock_tree_built``, reads the functional constraints again with propagated clocks,
and repairs setup and hold with the slow and the fast corner loaded together. The new
``make -C flow clock-report`` measures every register and SRAM clock pin of each clock,
one corner to a session, and exits with 1 on a miss.

The stock tree
--------------

The first tree from the stock builder missed every skew target at the slow corner::

    CORE_CLK    4484      1.710      3.227    1.517       3.5    0.600  fail
    DCO           63      2.631      3.513    0.881       3.5    0.500  fail
    MON_CLK      303      1.499      3.469    1.969       3.5    0.500  fail
    CLOCK FAIL: CORE_CLK: skew 1.517 ns between u_core.u_linearizer.u_lintab.u_macro/A_CLK and u_core.u_csr.bank_field[2]$_DFFE_PN0P_/CLK, limit 0.600 ns

Three things were behind it:

- The builder puts the SRAM clock pins and the clock gates on a shallow tree of their
  own. The SRAMs were clocked at 1.7 ns against 2.9 to 3.1 ns at the registers, and the
  registers behind the 13 clock gates at 2.1 to 2.4 ns.
- The input pads rise and fall unequally (0.26 ns rising and about 0.8 ns falling for the
  ``dco`` pad at the slow corner). Every falling-edge register (the lane copy registers,
  the ADC's falling-edge capture, ``spi_miso_out``) is therefore about 0.6 ns later than
  the rising-edge ones. That is a property of the clock waveform, not of the tree, so the
  report now judges skew for each source edge apart and prints both rows.
- The first version of the report counted ``spi_miso_out`` (an SCK register reached by
  CORE_CLK only through a scan path) under CORE_CLK, at 23.7 ns. Each sink is now kept
  only under the clock that actually reaches its pin.

Fixes in the stage
------------------

- Each test clock mux is placed at the core edge in front of its clock pad before the
  tree is built.
- After the tree, a chain of ``sg13g2_buf_2`` is put in front of each SRAM clock pin and
  each clock gate, one buffer for each 0.1 ns that its sinks' mean arrival lies before
  the median register arrival of that clock. The SRAMs took 10 to 13 buffers, the gates
  1 to 9.
- Each DAC lane gets its own spine: a feed buffer at the DCO mux, a trunk buffer at the
  middle of the lane and a tap buffer for each pair of neighbouring lane registers, with
  its own inverter for the falling-edge copy register. The feed is balanced against the
  rest of the DCO tree like the branches above (5 and 6 buffers). The lane clock's toggle
  register then takes two more buffers, which sets the clock launch late.

Results after repair (``4_2_cts_repair``, wiring estimated from placement)::

    Clock insertion delay and skew at the slow corner, wiring estimated from placement
    clock     edge   sinks   min (ns)   max (ns)     skew   max lim skew lim  result
    CORE_CLK  rise    4484      2.804      3.267    0.463       3.5    0.600  pass
    DCO       rise      60      2.627      3.055    0.428       3.5    0.500  pass
    DCO       fall       3      3.245      3.475    0.231       3.5    0.500  pass
    MON_CLK   rise     291      2.335      2.623    0.288       3.5    0.500  pass
    MON_CLK   fall      12      3.220      3.393    0.172       3.5    0.500  pass
    SCK       rise     147      2.203      2.441    0.239         -    0.500  pass
    SCK       fall       1      3.029      3.029    0.000         -    0.500  pass

At the fast corner the largest insertion delay is 1.786 ns (CORE_CLK) and the largest
skew 0.347 ns. The DCO falling edge reaches its copy registers 25 ps inside the 3.5 ns
limit at the slow corner, so routed wires can still push it over.

With a tightened limit (``CLOCK_LIMITS="CORE_CLK:2.5:0.3 ..."``) the report failed as it
should::

    CLOCK FAIL: CORE_CLK (rise): insertion delay 3.267 ns at u_core.u_csr.req_addr[13]$_DFFE_PN0P_/CLK, limit 2.500 ns
    CLOCK FAIL: CORE_CLK (rise): skew 0.463 ns between u_core.u_wave_player.b_index_q[3]$_DFF_PN0_/CLK and u_core.u_csr.req_addr[13]$_DFFE_PN0P_/CLK, limit 0.300 ns

Timing across the repair, both corners loaded:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS slow (ns)
     - Setup TNS slow (ns)
     - Hold WNS slow (ns)
     - Hold WNS fast (ns)
   * - tree built
     - -0.539
     - -20.234
     - -0.706
     - -0.368
   * - after repair and legalisation
     - +0.052
     - 0
     - +0.047
     - +0.010

Hold repair first put ``hold*`` buffers between some input ports and their pads, inside
the pad ring, which gave 657 global-route overflows there. The port nets are now
``dont_touch`` in every repair.

Lane pad spread on the tree
---------------------------

``make -C flow pad-spread SPREAD_DB=build/flow/4_2_cts_repair.odb`` now runs with
propagated clocks. Timed apart, the lane clock pad and the data pads took the 5% derates
on their shared DCO trunk in opposite directions, so the script now credits each lane
with the early-late difference at the deepest tree buffer that all its registers share
(0.31 ns at the lane trunk). Figures in ns against +-0.6 ns:

.. list-table::
   :header-rows: 1

   * - Tree
     - Lane A slow
     - Lane B slow
     - Lane A fast
     - Lane B fast
   * - stock tree, no credit
     - -0.825, +1.012
     - -0.860, +1.027
     - -0.361, +0.758
     - -0.395, +0.767
   * - stock tree, shared-path credit
     - -0.588, +0.775
     - -0.665, +0.833
     -
     -
   * - lane spines, launch +1 buffer
     - -0.558, +0.711
     - -0.554, +0.725
     - -0.184, +0.621
     - -0.182, +0.634
   * - lane spines, launch +2 buffers
     - -0.658, +0.623
     - -0.642, +0.650
     - -0.227, +0.583
     - -0.218, +0.602

Every lane still fails at the slow corner, and lane B at the fast corner by 2 ps. The
window is 1.28 ns wide at slow against 1.2 ns. About 5 ns of each pad's path is not
shared with the others (the tap, the register, the lane gate, the ``sg13g2_buf_8`` and
the pad), and 5% early and late on that alone takes about 1.0 ns. The plan counted the
OCV on the pads only (0.45 ns) and left 0.1 ns for everything inside. The launch offset
now centres the slow window. Narrowing it needs a shorter unshared path, for example the
lane gate driving the pad without the added buffer, or a faster register, which the
fences' cell choice and the RTL's lane gate decide.

Not checked
-----------

These figures use wiring estimated from placement. The routed database is judged by
sign-off's own lane port budget and clock checks (see :doc:`first_pass`).
