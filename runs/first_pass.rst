First sign-off of the routed chip
=================================

The whole sign-off was run once on the first routed database, as built by
``make -C flow gds`` (see :doc:`route_first`)::

    signoff run signoff/dunstable.toml --out build/signoff/full

with ``build/flow/1_synth.v``, ``build/flow/6_final.odb`` and ``build/flow/6_final.gds``
as its files and ``patience = 3``. Every check below is the tool's own line. The
configuration, the limits and the constraints were those of the repository, so nothing
was relaxed for this run.

Passing checks
--------------

lock, design, size, placement, structure, equiv, bench, parasitics, corners, coverage,
exceptions, sdc, constrained, macros, power, routing, rtl and lvs passed. The router's
own checker and the trace of opens and shorts found nothing on the routed database, and
LVS matched all 23 items with the SRAMs and pads as black boxes.

Failures by class
-----------------

**Antenna (9 nets).** ::

    FAIL  antenna      0 of 1 items passed, 47 s
        fail nets: 9 nets break an antenna rule: net4797 on Metal2 at _66148_/A2 (ratio 229.83, at most 200.00), net3216 on Metal4 at _67933_/B2 (ratio 230.91, at most 200.00), net2717 on Metal4 at fanout2690/A (ratio 204.62, at most 200.00) and 6 more

The flow's ``check_antennas`` after detailed routing found the same 9 nets. Antenna
repair ran on the global routes with a 20% ratio margin, and these detailed routes came
out longer than their guides. One more round of ``repair_antennas`` and detailed routing
after the first route is due.

**Supply grid and IR drop.** ::

    fail fed/IOVSS: has no block pin (define_pdn_grid -pins) and no power.sources
    fail fed/IOVDD: has no block pin (define_pdn_grid -pins) and no power.sources
    fail connected/VSS: 86 pins and shapes are cut off: FILLER_88_0/VSS, u_pad_scan_out_1_994/VSS, u_pad_scan_out_0_993/VSS, u_pad_scan_out_2_995/VSS, FILLER_88_16/VSS and 81 more
    ERROR ir           1 of 2 items passed, 378 s
        error drop/VSS: VSS is not in one piece; see the check grid

The 86 cut-off pins are all in the row at y = 589.68 um, west of x = 589.44 um. The
keep-out ends exactly on that row's lower edge, so the row's VSS rail over the keep-out
gets no via to the grid (the kit's grid generator drops the outer rails' vias of a
region that ends on a row edge). The keep-out's top must move off the row edge, or the
row must start east of it. The IO ring supplies are joined inside the pads by abutment,
and the configuration names no ``power.sources`` for them. The IR drop on VSS follows
from the cut rail and was not computed; VDD passed.

**Clock-domain crossings.** ::

    fail unlisted/func: 1370 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_core.u_clock_reset.u_dco_sync.stage2_q (DCO), ...

The configuration has no ``[[crossing]]`` table yet. The tool's drafts are in
``build/signoff/full/crossings/unlisted.toml``. Two schemes are reported as unknown
(``held_rdata`` to ``tx_shift`` in the SPI slave, ``arm_delay_q`` in the monitor) and need
their held-data proof from the RTL before they are listed.

**Slew and capacitance.** ::

    fail slew/func/slow_1p08V_125C: 90 pins over; worst u_core.u_bias_tracker.sample_q[7]$_DFF_PN0_/D 3.964 ns (at most 2.507), ANTENNA_148/A 3.964 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 59 pins over; worst u_core.u_monitor.u_moncap.u_macro/B_DOUT[7] 337.8 fF (at most 64), u_core.u_monitor.u_moncap.u_macro/B_DOUT[10] 282.2 fF (at most 64)
    fail slew/func/typ_1p20V_25C: 1 pins over; worst u_core.u_monitor.u_moncap.u_macro/B_ADDR[4] 0.5297 ns (at most 0.476)

The same pins fail in the shift mode and at typical and fast (40 and 29 capacitance
misses). The flow runs ``repair_design`` only at placement, so nets that grew in the
tree, the hold repair and routing were never buffered again. The monitor memory's read
port drives registers far from its pins, and the antenna diodes put beside every gate
that an SRAM output drives count as load too. A ``repair_design`` on the global routes,
and the ``mon_first`` and ``mon_second`` registers placed at the memory's pins, are the
fixes.

**Setup, recovery and hold.** ::

    fail recovery/func/slow_1p08V_125C: -0.28334 ns (at least 0), spi_cs_n to u_core.u_spi_slave.rx_addr[15]$_DFF_PN0_/RESET_B; 16 of 4944 endpoints miss, by 2.566 ns in all
    fail setup/func/slow_1p08V_125C: -1.2545 ns (at least 0), u_core.u_monitor.rd_bin_q[0]$_DFFE_PN0P_/Q to u_core.mon_first[1]$_DFFE_PN0P_/D; 59 of 15282 endpoints miss, by 18.55 ns in all
    fail hold/func/fast_1p32V_m40C: -0.017034 ns (at least 0), u_core.u_dac_fifo.g_lane_gate[3].u_lane_a_d.a$_SDFF_PN0_/Q to scan_lockup_0/D; 1 of 10229 endpoints miss, by 0.01703 ns in all

- The setup misses are the slew misses above. On the worst path ``rd_bin_q[0]`` drives
  276 fF with a 1.74 ns edge and one ``sg13g2_nand3_1`` drives 267 fF for 2.80 ns.
- The recovery miss on the chip-select clear comes from hold repair. It put two
  ``sg13g2_dlygate4sd3_1`` (2.06 ns) on the ``spi_cs_n`` net after its pad, which the SCK
  domain's clear shares with the synchroniser into CORE_CLK. The extra 0.15 ns of hold
  margin used at global route (see :doc:`route_first`) made 4,148 such buffers, and it
  should come down.
- The single functional hold miss is a scan path from a fenced lane register to a
  lockup latch, 17 ps at fast.

**DAC lane window.** ::

    fail output_setup/func/slow_1p08V_125C: -0.70494 ns (at least 0), u_core.u_dac_fifo.g_lane_gate[2].u_lane_b_d.a$_SDFF_PN0_/Q to lane_b_d[2]; 24 of 29 endpoints miss, by 15.37 ns in all
    fail output_hold/func/slow_1p08V_125C: -0.78718 ns (at least 0), u_core.u_dac_fifo.g_lane_gate[4].u_lane_b_d.a$_SDFF_PN0_/Q to lane_b_d[4]; 24 of 25 endpoints miss, by 17.87 ns in all
    fail output_setup/func/typ_1p20V_25C: -0.64214 ns (at least 0), ... to lane_b_d[8]
    fail output_hold/func/typ_1p20V_25C: -0.29253 ns (at least 0), ... to lane_b_d[4]
    fail output_setup/func/fast_1p32V_m40C: -0.55056 ns (at least 0), ... to lane_b_d[8]

These are sign-off's reading of the +-0.6 ns pad spread. The flow's pad-spread script on
the tree read -0.658 and +0.650 ns at slow with credit for the shared lane trunk (see
:doc:`clock_tree`). Sign-off gives none where the lane clock is data, so the derates on
the whole DCO path, about 7 ns, count on both sides. Either way the unshared part of each
pad's path (tap, register, lane gate, pad driver and pad, about 5 ns) takes more of the
window under 5% OCV than the plan allowed, and the lanes cannot meet it without a
shorter unshared path.

**Shift mode.** ::

    fail output_setup/shift/slow_1p08V_125C: -4.3452 ns (at least 0), spi_miso_out$_DFF_NN0_/Q to spi_miso; 1 of 31 endpoints miss, by 4.345 ns in all
    fail removal/shift/slow_1p08V_125C: -2.5189 ns (at least 0), rst_n to u_core.u_clock_reset.u_mon_chip_sync.stage1_q$_DFF_PN0_/RESET_B; 19 of 4944 endpoints miss, by 18.17 ns in all
    fail hold/shift/slow_1p08V_125C: -3.2408 ns (at least 0), mon_d[0] to u_core.u_monitor.rise_q[0]$_DFF_PN0_/D; 34 of 10269 endpoints miss, by 54.05 ns in all
    fail removal/shift/typ_1p20V_25C: -1.6053 ns (at least 0), rst_n to u_core.u_clock_reset.u_mon_chip_sync.stage1_q$_DFF_PN0_/RESET_B; 32 of 4944 endpoints miss, by 14.02 ns in all
    fail hold/shift/typ_1p20V_25C: -2.0632 ns (at least 0), mon_d[0] to u_core.u_monitor.rise_q[0]$_DFF_PN0_/D; 32 of 10269 endpoints miss, by 34.04 ns in all
    fail removal/shift/fast_1p32V_m40C: -1.0969 ns (at least 0), ... 48 of 4944 endpoints miss, by 13.93 ns in all
    fail hold/shift/fast_1p32V_m40C: -1.4047 ns (at least 0), mon_d[0] to u_core.u_monitor.rise_q[0]$_DFF_PN0_/D; 44 of 10269 endpoints miss, by 23.37 ns in all

The tester budgets of the shift constraints count from the ``core_clk`` pad with a
minimum of 0 ns, while every register is clocked 2 to 4 ns later through the test clock
muxes and the trees, so inputs that change at the pad edge break hold and removal. MISO
leaves on the falling edge, half way through the 40 ns shift period, and its 4 mA pad
takes about 10 ns into 10 pF, so the 10 ns output budget cannot be met. Both are
questions for the shift constraints and the tester timing, not for the layout.

**Clock checks.** ::

    fail port_skew/func/slow_1p08V_125C/MON_CLK: 0.85748 ns (at most 0.6), u_core.u_monitor.fall_q[0]$_DFF_NN0_/CLK at 3.34, mean 2.483; 12 of 24 port registers over
    fail slew/func/typ_1p20V_25C: 429.16 ps (at most 150), scan_lockup_0/GATE_N; 7 of 4982 pins over
    fail port_skew/shift/slow_1p08V_125C/CORE_CLK: 1.6453 ns (at most 1.2), u_core.u_monitor.fall_q[0]$_DFF_NN0_/CLK at 4.154, mean 2.508; 12 of 24 port registers over

The ADC's falling-edge capture registers are clocked about 0.6 ns late by the input
pad's slow falling edge, plus their inverter, and sign-off holds both edges to one mean.
Their branch needs to be made that much shorter than the rising-edge one. The lockup
latches' enable pins hang off the tree through a weak inverter and have no buffering of
their own.

**Gate-level simulation.** ::

    fail synth/test=lms: fails from seed1, seed2: BENCH FAIL, after: 1949045000 ERROR pass at full scale: monitor capture word 255: address 0x0eff read 0x072c02f0, expected 0x01300125 (mask 0xffffffff)
    fail final/test=lms: fails from seed1, seed2: BENCH FAIL, ... (the same)

The LMS test fails in the same way on the synthesized and the routed netlist, while the
RTL bench passes, so the layout is not its cause. The monitor capture's last word reads
wrong, which points at the capture path or the two-port memory's model in the netlist
simulation. It is left to the RTL side.

**Mutants.** ``OPEN mutants 1 of 2 items passed``: 21 of 30 caught (70% against 85%),
already on the bench's own pending list.

**DRC: density only.** ::

    FAIL  drc          3 of 9 items passed, 1377 s
        fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (800.00, 1600.00) in dunstable
        fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.' at (1083.00, 1083.00) in dunstable
        fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1083.00, 1083.00) in dunstable
        fail rule/M2Fil.h: 24 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' ...
        fail rule/M3Fil.h: 7 of ... Metal3 ... [%]: 25.00' ...
        fail rule/M4Fil.h: 6 of ... Metal4 ... [%]: 25.00' ...

No spacing, width, enclosure or antenna-deck rule of the main deck or the extra rules
fired; all 40 markers are density. The metal fill of the platform's rules (2 x 5 um
shapes kept 1 um from any wire) is too sparse for Metal2 to Metal4, and it stops at the
core, so the pad ring, the 45 um ring space and the keep-out add almost nothing. The
Activ and GatPoly fill goes only outside every cell outline, which leaves the GatPoly
total under 15% and one 800 um window north-west (the wave banks) under 25% Activ.
A denser fill of our own in tiles, also in the ring space, is the next step.

**Record.** ``ERROR record``: ``runs/signoff.csv has no row for dunstable: run once with
--record, and commit it``. No run has been recorded yet.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, func, slow (ns)
     - -1.2545 (59 endpoints, -18.55 in all)
   * - recovery WNS, func, slow (ns)
     - -0.283 (16 endpoints)
   * - hold WNS, func, fast (ns)
     - -0.017 (1 endpoint)
   * - lane window, func, slow (ns)
     - -0.705 setup, -0.787 hold
   * - antenna nets
     - 9
   * - slew misses, func, slow
     - 90 pins
   * - capacitance misses, func, slow
     - 59 pins
   * - VSS pins cut off
     - 86
   * - crossings without an entry
     - 1,370
   * - DRC markers (all density)
     - 40
   * - cell area, macros apart (um2)
     - 850,649
   * - utilisation
     - 54.2%
   * - power, typical (mW)
     - 67.3
   * - run time
     - 23 min (DRC 23 min of it, in parallel with the rest)

The proposed pending rows are in ``signoff/pending.proposed``.

Not checked
-----------

IR drop on VSS (blocked by the cut rail) and the IO ring supplies. The stricter antenna
deck from the kit was not run. No fix was tried on this database; every item above is
open.
