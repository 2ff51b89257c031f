Third pass to GDS
=================

The third pass took the misses of :doc:`second_pass` that the flow, the constraints and
the configuration can mend, without a change to the RTL. A working build found three new
faults on its first sign-off (``build/signoff/full_d``, not committed): the lockup latches
stretched the lane taps, one clock leaf carried nine sinks, and ``test_mode`` had no
driver but its pad. After their fixes the whole pass was run from a clean clone of
commit 5b0d21f::

    make signoff SIGNOFF_FLAGS=--record

That run built every stage to GDS and then stopped on the pad-spread miss in the same
make step as the flow. Commit 4e37588 made the clock report and pad spread a step of
their own, and the same command was run again in the same clone after ``git pull``. It
redid only the fill stage and the GDS, since the fill settings had changed in 5fefc86,
and then ran the project's own checks and the whole sign-off, which also read the shift
constraints of 7669f81 (scan inputs 5 to 10 ns after the edge). Every figure below comes
from those two runs unless it names another.

Changes
-------

**Scan outputs.** ``flow/scan_stitch.py`` now takes each chain's last register to its
``scan_out`` pad through an ``sg13g2_and2_1`` with ``test_mode``, so the pad drives 0 in the
functional mode as *Dunstable-MDL ports and registers* states. In the second pass chain 2 ended
on a FIR history register fed from the table SRAM, which is unknown until the table is
written, and the four-state check read ``scan_out[2]`` unknown 816 times. It now reads no
unknown output (``make -C checks xprop-place``), and CI runs the check strictly again. The
stitcher also keeps every synchroniser first stage off the end of a run on one clock tree,
so none drives a lockup latch (sign-off's crossings check failed two reset items on it).

**Clock tree.** The falling-edge ADC capture registers take a branch of their own from the
MON_CLK test mux (section Monitor ADC capture of the specification), each lockup latch
stands beside the register that launches into it and takes its enable from that register's
leaf net (or the net above it when the leaf already has eight sinks), and each SRAM port is
clocked ``CTS_SRAM_EARLY`` = 0.3 ns before the median of the registers that its read data
reaches, instead of at the clock's median.

**Repair.** ``repair_design`` after the tree splits nets over ``MAX_WIRE_UM`` = 800 um. At
global route, setup is repaired once more after the hold repair, on the new routes, since
hold buffers and legalisation had moved cells after the setup repair (the second pass's
-1.955 ns net). The hold margin at global route is 0.15 ns (0.1 ns before). ``test_mode``, a constant in
both modes that no repair times, is driven through one ``sg13g2_buf_8`` beside its pad.

**ECO.** ``flow/eco.tcl`` is a stage of its own between detailed routing and fill
(``5_3_eco.odb``). It extracts the routed wiring, swaps hold delay cells on failing setup
paths for a plain buffer where the hold slack allows, runs ``repair_design`` and setup and
hold repair with a hold margin of 0.03 ns, and routes again only the nets whose cells were
added, moved, resized or reconnected. The extraction runs in a session of its own: the
extractor puts the wires it reads in order from their drivers, and the detailed router of
the same session then refused some at SRAM and pad pins (DRT-1010). Removing a buffer, or
changing a net on a pad, during the incremental global route stopped it (GRT-0703), so
hold cells are swapped rather than removed and the pad nets are left alone.

**Fill.** One ``density_fill`` area covers everything inside the pad ring, and the shapes
that fall in the keep-out are taken out after. Metal2 to Metal5 also take 2 x 1 and
1 x 1 um shapes where 5 x 2 um does not fit, and Metal2 and Metal3 shapes stand 0.5 um from
each other and from wiring (0.8 um before). The GatPoly bars of the front-end fill are
4.2 x 1.45 um (1.3 um high before), since the working build read the global GatPoly
density at 14.99%.

**Core size.** ``GROWTH`` is 1.17 (1.15 before), since the second pass ended at 52.1%
routed against 52%.

**Shift mode.** The shift constraints hold the functional inputs still (case analysis on
``rst_n``, ``trigger``, ``spi_cs_n``, ``spi_mosi`` and ``mon_d``). The tester drives the scan
inputs 5 to 10 ns after the edge and strobes the outputs 5 ns before the next one.

**Crossings.** The sign-off configuration has a crossing table of 13 entries by scheme, each
with its reason. The held SPI read data and the monitor's arm delay have their proofs in
the specification (section Held data), and the unit benches check what those proofs rest
on.

**make signoff.** The clock report and the pad spread on the trees are a step of their own,
so a miss there no longer holds back the checks and the sign-off.

**Stage stamps.** A flow stage depends on the values of the settings that it reads rather
than on the whole ``flow/config.mk``, so a new hold margin reroutes the chip without
synthesising it again.

Flow
----

At the tree the SRAM ports came in earlier than before, and hold repair had less to do
(593 buffers after the tree, 1,329 at global route with the 0.15 ns margin)::

    tree built slow: setup wns -0.321 tns -10.224, hold wns -0.544 tns -20.540
    hold repaired slow: setup wns 0.056 tns 0.000, hold wns 0.055 tns 0.000

Global route had no overflow (21.04% of the resources used). The second setup repair on
the new routes took the slow corner from -0.178 to -0.187 ns worst but the total from
-3.239 to -0.215 ns (estimated on global routes, which read about 0.6 ns pessimistic)::

    global route slow: setup wns -1.541 tns -71.528, hold wns -0.028 tns -0.051
    hold repaired slow: setup wns -0.178 tns -3.239, hold wns 0.036 tns 0.000
    repaired slow: setup wns -0.187 tns -0.215, hold wns 0.009 tns 0.000

The detailed router converged in 13 passes (10,988 violations after the first, 0 at the
end), and two antenna rounds took the 12 nets over the ratio to 0. On the extracted
wiring the ECO stage then found and repaired::

    routed slow: setup wns -0.681 tns -1.455, hold wns 0.097 tns 0.000
    eco: 0 of 0 hold cells on failing setup paths swapped
    [INFO RSZ-0038] Inserted 17 buffers in 48 nets.
    [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
    eco: 200 nets to route again
    after eco slow: setup wns -0.260 tns -0.534, hold wns 0.101 tns 0.000
    after eco fast: setup wns 2.149 tns 0.000, hold wns 0.038 tns 0.000

The clock report on the repaired trees (``make -C flow clock-report``, wiring estimated
from placement) is within every limit at both corners. At slow:

.. list-table::
   :header-rows: 1

   * - Clock
     - Edge
     - Sinks
     - Insertion (ns)
     - Skew (ns)
     - Limits (ns)
   * - CORE_CLK
     - rise
     - 4,484
     - 2.806 to 3.301
     - 0.495
     - 3.5, 0.6
   * - DCO
     - rise / fall
     - 60 / 3
     - 2.630 to 3.372
     - 0.260 / 0.129
     - 3.5, 0.5
   * - MON_CLK
     - rise / fall
     - 290 / 12
     - 2.111 to 2.442
     - 0.292 / 0.125
     - 3.5, 0.5
   * - SCK
     - rise / fall
     - 147 / 1
     - 2.265 to 3.062
     - 0.168
     - 0.5

The lane pad spread on the tree (``flow/pad_spread.tcl``, estimated wiring) passes at fast
and misses at slow by about 60 ps, as in the earlier passes:

.. list-table::
   :header-rows: 1

   * - Lane
     - Slow (ns)
     - Fast (ns)
   * - A
     - -0.651 (lane_a_d[6] fall), +0.639 (lane_a_d[3] rise)
     - -0.220, +0.593
   * - B
     - -0.663 (lane_b_d[5] fall), +0.637 (lane_b_d[9] rise)
     - -0.225, +0.596

Sign-off
--------

Sign-off read ``build/flow/1_synth.v``, ``6_final.odb`` and ``6_final.gds`` of the clean
clone. Crossings (15 items, the new table) and LVS pass, and so do hold at every corner,
the MON_CLK and shift-mode port skew, the fanout limit, the shift-mode removal and output
budgets, routing, grid, antenna, IR drop (VDD 0.06%, VSS 0.07%), gatesim, equivalence,
coverage and the mutants. The tool's own lines for what is left::

    fail setup/func/slow_1p08V_125C: -0.58657 ns (at least 0), u_core.cap_addr[2]$_DFFE_PN0P_/Q to u_core.rd_data[6]$_DFFE_PN0P_/D; 30 of 15272 endpoints miss, by 3.798 ns in all
    fail output_setup/func/slow_1p08V_125C: -0.6939 ns (at least 0), u_core.u_dac_fifo.g_lane_gate[3].u_lane_b_d.a$_SDFF_PN0_/Q to lane_b_d[3]; 24 of 25 endpoints miss
    fail output_hold/func/slow_1p08V_125C: -0.80088 ns (at least 0), u_core.u_dac_fifo.g_lane_gate[4].u_lane_b_d.a$_SDFF_PN0_/Q to lane_b_d[4]; 24 of 25 endpoints miss
    fail hold/shift/slow_1p08V_125C: -0.40463 ns (at least 0), u_core.u_monitor.arm_req_q$_DFFE_PN0P_/Q to u_core.u_monitor.u_arm_sync.stage1_q$_DFF_PN0_/D; 7 of 10241 endpoints miss
    fail slew/func/slow_1p08V_125C: 23 pins over; worst _74652_/A1 2.867 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 5 pins over; worst fanout1274/X 334.1 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 180.32 ps (at most 150), u_core.bias_max[5]$_DFFE_PN1P_/CLK; 1 of 4981 pins over
    FAIL  drc          3 of 11 items passed, 1987 s
        fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1083.00, 1083.00) in dunstable
    FAIL  record       0 of 1 items passed, 0 s
        fail pending/run: nothing fails under the pending row dunstable:record:run: remove the row
    SIGNOFF FAIL dunstable (not signed off): 25 passed; failed: drc, slack, clocks, record; open: electrical

The fill-spacing markers and the 800 um window misses (M2Fil.h, M3Fil.h) of the second
pass are gone, and the only DRC marker left is M2.j. The density table reads GatPoly
15.29% and Metal2 31.78% against 35%. The run's other failures are pending rows that no
longer match anything (hold in the functional mode, the shift removal and MISO budgets,
both port skews, the fill rules and the record), since removed. With ``--record`` the run
wrote ``runs/signoff.csv`` (setup -0.694 ns, hold -0.801 ns, both the lane window, and
66.2 mW). The run took 34 minutes.

The project's own checks on the same build: scan shift through all four chains with no
wrong bit, the four-state check with no unknown output on the RTL, the synthesized and
the placed netlist, and utilization::

    utilization   49.70% against the 52% target
    utilization   54.40% against the 52% target
    FAIL: utilization 54.40% is over the 52% target

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - setup WNS, func, slow (ns)
     - -1.955 (68 endpoints)
     - -0.587 (30 endpoints)
   * - hold WNS, func, slow / typical / fast (ns)
     - -0.068 / -0.016 / -0.027
     - met
   * - shift: setup at MISO, removal, hold (ns)
     - -4.718, -2.519, -3.241
     - met, met, -0.405
   * - MON_CLK port skew (ns)
     - 0.812
     - met
   * - lane window at slow, setup / hold (ns)
     - -0.685 / -0.804
     - -0.694 / -0.801
   * - slew / capacitance misses at slow
     - 58 / 15 pins
     - 23 / 5 pins
   * - clock slew at typical
     - 7 pins, 429 ps
     - 1 pin, 180 ps
   * - crossings
     - 1,370 unlisted
     - pass
   * - DRC markers
     - 19 density, 470 fill spacing
     - 1 (M2.j, Metal2 global density 31.78%)
   * - utilization, routed
     - 52.1%
     - 54.40%
   * - hold buffers
     - 409
     - 1,922

Open points
-----------

**Setup.** The 30 endpoints are the monitor FIFO's read select and the monitor memory's
read. ``rd_bin_q[0]`` reaches the FIFO's read multiplexer through a chain of
``sg13g2_buf_1`` fanout buffers (0.4 to 1.1 ns each at slow), and ``_66725_``, an
``sg13g2_nand3_1``, still drives a long net into ``mon_second`` (2.1 ns, the second pass's
worst net). The ECO took the OpenROAD reading from -0.681 to -0.260 ns, and sign-off's
extraction reads -0.587 ns. The fanout trees of ``sg13g2_buf_1`` are also where the slew and
capacitance misses sit. Keeping repair_design from ``sg13g2_buf_1`` on long nets, and
placing the FIFO's read multiplexer with ``mon_first`` and ``mon_second``, are the next
steps.

**Lane window.** The spread script, which leaves the clock uncertainty out, misses by about
60 ps at slow. Sign-off also applies the lane clocks' locked 0.6 ns setup uncertainty to the
window, which then cannot be met with about 4.5 ns of unshared pad path per side at 5% OCV.
The requirement's window is a spread between pads, so the locked limit is taken to misstate
it, and the item stays pending.

**Shift hold.** Functional crossings (``arm_req_q`` into ``u_arm_sync``, for example)
become paths of one clock in shift. The flow repairs hold in the functional mode only, where
those paths are asynchronous. A hold repair with the shift constraints loaded is needed.

**Utilization.** The hold margin of 0.15 ns at global route took 1,329 buffers there (593
after the tree), and the cell area grew 9.5% past placement, against 17% allowed in the core.

