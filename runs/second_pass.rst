Second pass to GDS
==================

The second run of the flow took the misses of :doc:`first_pass` that the layout can mend.
It ran from synthesis, because ``flow/config.mk`` changed, through ``make -C flow gds``,
and the whole sign-off was run again on its databases::

    signoff run signoff/dunstable.toml --out build/signoff/full2

``make -C flow place check pad-spread early`` passed on the new placement (utilization
50.2%, both lanes within +-0.6 ns at slow and fast, the early sign-off with 4 checks
passed).

Changes
-------

**Supply grid.** The row that starts on the keep-out's top edge (y = 589.68 um in the
first pass) is now cut to start east of the keep-out, like the rows inside it. Its lower
VSS rail lay half inside the keep-out's Metal1 obstruction, and the grid generator left
it out over the keep-out, so the 86 cells there had no VSS. The keep-out itself is
unchanged (332.64 um square). The IO ring supplies get ``power.sources`` in
``signoff/dunstable.toml``, one point on each IOVDD and IOVSS pad's TopMetal2 ring bar
(8 pads each).

**Slew and capacitance.** ``repair_design`` now runs after the tree, on the global routes
before the setup repair, and after the hold repair, each with 10% slew and capacitance
margin. The tree stage found 30 slew and 28 capacitance misses (33 buffers), the global
routes 45 and 33 (64 buffers in 78 nets), the hold buffers 30 and 3 (4 buffers).

**Hold margin.** Hold at global route is still repaired on the placement estimate, now
with a margin of 0.1 ns (``GRT_HOLD_MARGIN``) instead of 0.2 ns. That took 409 buffers
against 4,148, and the chip-select clear now meets recovery. The port nets stay
``dont_touch``.

**Antennas.** After detailed routing, ``check_antennas`` is followed by up to
``ANTENNA_ROUNDS`` = 3 rounds of fill removal, ``repair_antennas``, fill placement and
incremental detailed routing. The first route left 12 nets over the ratio, the rounds
left 3, 1 and 0::

    [INFO ANT-0002] Found 12 net violations.
    [INFO ANT-0002] Found 3 net violations.
    [INFO ANT-0002] Found 1 net violations.
    detailed route: 3 rounds of antenna repair
    [INFO ANT-0002] Found 0 net violations.

**Fill.** The metal fill uses ``flow/fill.json``, the platform's shapes at 0.8 um from
each other and from other metal (1.2 and 1.0 um before), over the whole area inside the
pad ring less the keep-out, so the ring space is filled too (370,247 shapes, 179,612
before). The front-end fill in the GDS now draws two GatPoly bars of 4.2 x 1.3 um in each
10 x 5 um tile, and it skips the metal fill's own cell, which as a ring-wide box had
blocked the whole core (12,373 Activ and 26,738 GatPoly shapes, 7,392 and 7,983 before).

Global route
------------

The design was judged at global route before detailed routing. There was no overflow
(20.93% of the resources used)::

    global route slow: setup wns -1.569 tns -100.943, hold wns -0.253 tns -2.044
    repaired slow: setup wns -0.227 tns -2.348, hold wns -0.092 tns -0.177
    repaired fast: setup wns 2.204 tns 0.000, hold wns -0.063 tns -0.068
    Design area 1415280 um^2 52% utilization.

After antenna repair and fill, ``grt_summary.txt`` read -0.277 ns setup (TNS -2.578),
-0.138 ns hold at slow and -0.062 ns at fast. The detailed router converged in six
passes (10,386 violations after the first, 0 at the end), and each antenna round took
about 4 minutes. Signal wire is 2,793,521 um.

Sign-off
--------

Sign-off ran on ``build/flow/1_synth.v``, ``6_final.odb`` and ``6_final.gds``. Every line
below is the tool's own. The grid, antenna, IR drop, recovery and LVS items of the first
pass are now clean::

    FAIL  antenna      1 of 2 items passed, 52 s
        fail pending/nets: nothing fails under the pending row dunstable:antenna:nets: remove the row
    FAIL  grid         11 of 14 items passed, 118 s
        fail pending/connected/VSS: nothing fails under the pending row dunstable:grid:connected/VSS: remove the row
    FAIL  ir           2 of 3 items passed, 476 s
        fail pending/drop/VSS: nothing fails under the pending row dunstable:ir:drop/VSS: remove the row
    PASS  routing      6 of 6 items passed, 418 s
    PASS  lvs          23 of 23 items passed, 626 s

The IR drop is 0.06% on VDD and 0.08% on VSS. The fed items of IOVDD and IOVSS pass, and
so do the LMS gate-level runs (their pending rows are flagged for removal too) and the
mutants.

Slew and capacitance misses fell, and setup got worse::

    fail slew/func/slow_1p08V_125C: 58 pins over; worst _66726_/B1 3.842 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 15 pins over; worst fanout3642/X 414.3 fF (at most 300)
    fail setup/func/slow_1p08V_125C: -1.9552 ns (at least 0), u_core.u_csr.reset_q[2]$_DFFE_PN0P_/Q to u_core.mon_second[0]$_DFFE_PN0P_/D; 68 of 15284 endpoints miss, by 18.06 ns in all
    fail hold/func/slow_1p08V_125C: -0.067751 ns (at least 0), mon_d[6] to u_core.u_monitor.fall_q[6]$_DFF_NN0_/D; 1 of 10228 endpoints miss
    fail hold/func/typ_1p20V_25C: -0.015765 ns (at least 0), u_core.table_wdata[24]$_DFFE_PN0P_/Q to u_core.u_linearizer.u_lintab.u_macro/A_DIN[24]; 2 of 10228 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.027094 ns (at least 0), u_core.table_wdata[23]$_DFFE_PN0P_/Q to u_core.u_wave_player.u_wave3.u_macro/A_DIN[23]; 2 of 10228 endpoints miss

The lane window (-0.685 and -0.804 ns at slow), the shift-mode budgets, the ADC port skew
(0.812 ns against 0.6), the lockup latch enables (291 ps against 150) and the crossing
table stay as in :doc:`first_pass`, none of them a layout fix.

The density table of the DRC now reads Activ 37.52%, GatPoly 15.02%, Metal1 41.85%,
Metal2 24.26%, Metal3 46.46%, Metal4 49.67% and Metal5 55.41%. Its markers are M2.j (1),
M2Fil.h (14) and M3Fil.h (4), so GFil.g, AFil.g2 and M4Fil.h are clean. The extra rules
found fill spacing markers (M2Fil.b 218, M4Fil.b 162, TM2Fil.b 86, M3Fil.b 2, M5Fil.b 2).
The four ``density_fill`` areas each start a fill grid of their own, so shapes from two
areas meet at the shared edges closer than the fill spacing. The shared edges are at x = 591.24 um
(east of the keep-out) and x = 257.36 um (the core's west edge)::

    FAIL  drc          3 of 14 items passed, 1514 s
        fail rule/M2Fil.b: 218 of 'Min. Metal2:filler space = 0.42' at (591.24, 1955.72) in dunstable ...
        fail rule/TM2Fil.b: 86 of 'Min. TopMetal2:filler space = 3.00' at (257.36, 1042.88) in dunstable ...

No other rule of the main deck or the extra rules fired. The run ended
``SIGNOFF FAIL`` (20 passed; failed gatesim, grid, antenna, ir, drc and slack, most of
them on stale pending rows) in 25 min. Cell area is 786,484 um2 (52.1%) and power
66.5 mW.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - hold buffers at global route
     - 4,148
     - 409
   * - design area at global route (um2)
     - 1,479,618 (54%)
     - 1,415,280 (52%)
   * - global route setup WNS / TNS, slow (ns)
     - -0.502 / -7.742
     - -0.227 / -2.348
   * - setup WNS, func, slow (ns)
     - -1.255 (59 endpoints)
     - -1.955 (68 endpoints)
   * - recovery WNS, func, slow (ns)
     - -0.283 (16 endpoints)
     - passes
   * - hold WNS, func, fast (ns)
     - -0.017 (1 endpoint)
     - -0.027 (2 endpoints)
   * - hold WNS, func, slow and typical (ns)
     - pass
     - -0.068 (1), -0.016 (2)
   * - slew misses, func, slow
     - 90 pins
     - 58 pins
   * - capacitance misses, func, slow
     - 59 pins
     - 15 pins
   * - antenna nets
     - 9
     - 0
   * - VSS pins cut off
     - 86
     - 0
   * - IR drop VDD / VSS
     - 0.06% / not computed
     - 0.06% / 0.08%
   * - DRC markers
     - 40 (density)
     - 19 density, 470 fill spacing

Open points
-----------

The remaining setup, slew and capacitance misses are one group. The worst path
(``u_core.u_csr.reset_q[2]`` to ``u_core.mon_second[0]``) runs through ``_66725_``, an
``sg13g2_nand3_1`` at (661, 299) um beside the monitor memory whose single load sits at
(625, 718) um. Its net reads 285.7 fF and 3.84 ns at sign-off, where the global-route
estimate kept it under the repair's limit, so ``repair_design`` left it alone (267 fF in
the first pass). The reset and enable nets around it are spread by ``sg13g2_buf_1``
fanout buffers driving up to 414 fF (``fanout3642``, ``fanout4808``). A wire-length limit
for ``repair_design`` and the ``mon_first`` and ``mon_second`` registers placed at the
memory's pins are the next fixes.

The lower hold margin leaves two SRAM data inputs (``A_DIN[23]`` of ``u_wave3``,
``A_DIN[24]`` of ``u_lintab``) short by up to 27 ps at fast and 16 ps at typical, and one
ADC falling-edge capture register (``fall_q[6]``) by 68 ps at slow. A small hold repair on
the routed database, at those endpoints only, is cheaper than raising the margin again.

Metal2 fill does not fit between the core's Metal2 wires in 5 x 2 um shapes, which leaves
the layer at 24% globally. Smaller Metal2 shapes, and one fill area with the keep-out as an
obstruction (or a gap of the fill spacing between the areas), are due in the next run.
