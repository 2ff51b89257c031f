First routing of the full chip
==============================

The stages after the clock tree are ``5_1_grt`` (``flow/global_route.tcl``), ``5_2_route``
(``flow/detail_route.tcl``), ``6_final`` (``flow/final.tcl``) and the GDS, each saving its
own database under ``build/flow``. Global routing uses Metal2 to Metal5 with adjustments
of 0.65, 0.5, 0.15 and 0.15, on tracks redrawn at 0.48 um (x) and 0.42 um (y) so that they
meet the cells' grid. Before it, an ``sg13g2_antennanp`` is placed beside every SRAM
input and beside every gate that an SRAM output drives (1,472 diodes), because the SRAM
abstracts carry no antenna figures.

Overflow in the pad ring
------------------------

The first global route ended with 657 overflows and stopped::

    Metal2          217268         96799           44.55%             0 /  1 / 144
    Metal4          537930         91753           17.06%             0 /  2 / 436
    [ERROR GRT-0116] Global routing finished with congestion.

Every congested gcell lay in the pad ring, on nets such as ``mon_d[8]`` and
``net6110``. Hold repair after the tree had put a ``hold*`` buffer on the port side of
input pads (``u_pad_mon_d_8/pad`` to ``hold6111``), so the router had to reach a pad's
outside pin from the core. The port nets are now ``dont_touch`` in every repair, and the
next route had no overflow at all (20.9% of the resources used).

Timing on the global routes
---------------------------

The routes read worse than the placement estimate: setup WNS -1.142 ns and TNS
-56.4 ns at the slow corner, hold -0.184 ns (slow) and -0.093 ns (fast), worst on the
monitor read registers (``u_core.u_monitor.rd_bin_q[0]`` to ``u_core.mon_second[9]``)
and the linearizer's product. The stage now repairs setup on the global-route parasitics
(-1.072 to -0.437 ns, 16 endpoints left). Hold repair on those parasitics reroutes after
every buffer (``RepairHold::makeHoldDelay`` in ``GlobalRouter::updateDirtyRoutes``) and had
not ended after ten minutes, so hold is repaired on the placement estimate with 0.15 ns
more margin, and the design is routed again from the start. That margin cost 4,148 hold
buffers (about 69,000 um2), which is too many and should be tuned down.

Detailed routing
----------------

Eight threads on pinned cores. The router converged in five passes, in 6 min 9 s
(8 min 38 s for the stage)::

    Start 0th optimization iteration.   Number of violations = 11205.
    Start 1st optimization iteration.   Number of violations = 2098.
    Start 2nd optimization iteration.   Number of violations = 1581.
    Start 3rd optimization iteration.   Number of violations = 18.
    Start 4th guides tiles iteration.   Number of violations = 0.

Signal wire is 2,844,502 um (Metal2 790,146, Metal3 1,070,509, Metal4 636,807, Metal5
347,038). ``check_antennas`` then found 9 nets (10 pins) over the ratio, up to 231
against 200, which needs one more round of antenna repair and routing.

Fill cells (82,942, no decap) went in before detailed routing. ``6_final`` adds the
platform's metal fill over the core less the keep-out, and the GDS stage streams the DEF
with KLayout, merges the cells', pads' and SRAMs' layouts and adds Activ and GatPoly
fill outside every cell (7,392 and 7,983 shapes).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup WNS slow (ns)
     - Setup TNS slow (ns)
     - Hold slow (ns)
     - Hold fast (ns)
     - Overflow
     - Area (um2)
   * - after the tree
     - +0.052
     - 0
     - +0.047
     - +0.010
     - not run
     - 1,401,448
   * - global route, first
     - not reached
     - not reached
     - not reached
     - not reached
     - 657
     - 1,410,604
   * - global route, port nets fixed
     - -1.142
     - -56.401
     - -0.184
     - -0.093
     - 0
     - 1,410,604
   * - global route, repaired
     - -0.502
     - -7.742
     - -0.229
     - -0.054
     - 0
     - 1,479,618

The clock report on the routed database, with extracted wiring, passes at both corners
(largest insertion delay 2.572 ns, largest skew 0.356 ns at slow). Every SCK sink reads
the same 1.236 ns there, which looks like a tree without extracted parasitics and has not
been looked into. Sign-off's own figures on this database are in :doc:`first_pass`.

Run times on 4 threads (8 for the router): tree 0.5 min, repair after the tree 1 min,
global route with repair and antennas 4 min, detailed route 8.6 min, fill and GDS 1 min.
