Lane pad spread at placement
===========================

Each DAC lane must switch its data pads within 0.6 ns of its clock pad at the slow and
the fast corner (the specification's interface targets). ``make -C flow pad-spread``
runs ``flow/pad_spread.tcl`` on the placed database twice, once for each corner, each
in an openroad session of its own with only that corner's Liberty loaded. It reads the
shared constraints for the 5% derates, the board drivers and the 5 pF lane loads, clocks
the ``dco`` pad, and times every lane pad from the rising DCO edge.

The lane clock pad falls on that edge, so each data pad's rising and falling arrival is
compared with the clock pad's falling arrival. The early spread is the early data
arrival less the late clock arrival, and the late spread is the late data arrival less
the early clock arrival. The script prints one row for each lane and corner, writes
every pad to ``build/flow/reports/pad_spread_CORNER.txt``, and exits with 1 when a
spread leaves the limit or a lane pad has no timed path from the DCO pad.

**These are placement estimates without the DCO tree.** The placed database has ideal
clocks, so every lane register is clocked at the same instant and the figures leave out
the skew that the DCO tree will put between them. The script says so in its heading and
switches to propagated clocks once the database holds a built tree.

Results
-------

Both runs used the same 6-tap netlist. "Before" is the first placement of that netlist
with the flow as it stood. "After" is the placement with the port fences described in
:doc:`place_fences`. Figures are in ns against the limit of +-0.6 ns.

.. list-table::
   :header-rows: 1

   * - Lane
     - Corner
     - Before, early
     - Before, late
     - After, early
     - After, late
     - After, result
   * - A
     - slow
     - -1.249
     - +1.648
     - -0.493
     - +0.598
     - pass
   * - B
     - slow
     - -1.660
     - +2.959
     - -0.494
     - +0.595
     - pass
   * - A
     - fast
     - -0.534
     - +0.950
     - -0.190
     - +0.509
     - pass
   * - B
     - fast
     - -0.652
     - +1.592
     - -0.189
     - +0.511
     - pass

The script's own lines after the fences::

    Lane pad spread at the slow corner, ideal DCO clock, no tree yet: placement estimate
    lane  corner  early (ns), pad            late (ns), pad             limit      result
    a     slow     -0.493 lane_a_d[8] fall     0.598 lane_a_d[11] rise  +-0.600   pass
    b     slow     -0.494 lane_b_d[3] fall     0.595 lane_b_d[11] rise  +-0.600   pass

    Lane pad spread at the fast corner, ideal DCO clock, no tree yet: placement estimate
    a     fast     -0.190 lane_a_d[8] fall     0.509 lane_a_d[11] rise  +-0.600   pass
    b     fast     -0.189 lane_b_d[3] fall     0.511 lane_b_d[11] rise  +-0.600   pass

After the fences the twelve data pads of a lane arrive within 20 ps of each other. What
is left is the pads' own rise against fall (about 0.1 ns at slow, 0.3 ns at fast) and the
5% derates on two pad paths of about 4 ns at slow, so the slow corner passes by 2 ps. The window
leans late at both corners (centre +0.05 ns at slow, +0.16 ns at fast), which is what the
clock launch set about 0.1 ns late in the DCO tree is meant to take up.

The script failing on bad inputs
--------------------------------

Three spoiled inputs, each made in the build folder from the fenced database, made the
script exit with 1 at both corners:

.. list-table::
   :header-rows: 1

   * - Input
     - Script's lines (slow corner)
   * - limit of 0.01 ns (``PAD_SPREAD_NS=0.01``)
     - ``PAD SPREAD FAIL: lane a: lane_a_d[11] (rise) trails its clock pad by 0.598 ns``
   * - lane A bit 5 register moved from (1881, 956) to (700, 700) um
     - ``PAD SPREAD FAIL: lane a: lane_a_d[5] (rise) trails its clock pad by 2.294 ns``
   * - ``u_pad_lane_b_d_4/c2p`` disconnected
     - ``PAD SPREAD FAIL: lane_b_d[4] (rise) has no path from the DCO pad``

With the moved register the fast corner read +1.322 ns for the same pad. The floorplan
check also failed on the moved register (see :doc:`place_fences`).

Not checked
-----------

The DCO tree, its skew between lane registers and the late clock launch do not exist
yet. Parasitics are estimated from placement, not extracted. Only the functional mode
was timed. Sign-off's own lane port budget, which judges the same window pin against
pin, needs the routed database and has not been run.
