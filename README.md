# Dunstable-MDL

Dunstable-MDL is a modulator drive linearizer in IHP SG13G2. It plays stored 1,024-sample pulse
shapes on a trigger, turns each sample into the 12-bit DAC code that undoes the electro-optic
modulator's raised-sine transfer (table interpolation, tracked bias, pilot dither and a
predistortion FIR), and sends them over two SDR lanes to a 100 MS/s DAC. A photodiode monitor ADC
closes two loops: an I/Q lock-in bias tracker and a block-LMS engine that adapts the FIR. The core
runs at 115 MHz; DCO, MON_CLK and SCK are asynchronous. The chip is one flat level, `dunstable`,
with its pad ring, seven SRAM macros and about 37,000 logic cells.

![Routed chip](runs/layout.png)

The routed chip of release 1.5, drawn from the GDS of the release 1.5 run (`flow/chip_png.py`, as
`make layout-png` runs it, at commit 7c88085): Metal1 to Metal5 in blue, red, green, ochre and violet, TopMetal1 in grey. The four wave banks and the table
SRAM stand in the northwest, the monitor and drive-capture memories in the south, and the
southwest keep-out for the process monitor and temperature sensor is the empty square that only
the TopMetal grid crosses.

## Release 1.5

Release 1.5 repairs faults of release 1.4 (*Dunstable-MDL specification*, section Release 1.5:
lock-in tied to the light; design review cases G1 to G10 and G17). The lock-in's t = 0 is the first
monitor sample after the light toggle's flip, so a host calibrated on release 1.4 measures the window
offset W and the set points again. A BIAS write discards the step of a window that has ended, the
LMS update is rounded for mu 13 to 15, the shot window's fit is tested without wrap, STATUS keeps the
last shot's bank over the datapath reset, writing N = 0 or H = 0 stops the lock-in windows at once,
and `lms_busy` stays set until the LMS pass has set commit pending. REVISION reads 2.

Release 1.5 is a new layout of the whole RTL on release 1.2's floorplan, with the core ring's
rails 5 um apart so that they keep the kit's TopMetal2 wide-line space (design review G22). The sources in `rtl/`,
`tb/`, `tests/`, `model/` and `design.json` hold ECO 1 and ECO 2 folded in with the repairs, and
`make test` and `make signoff` run the one level, `dunstable`, through `signoff/dunstable.toml` and
its locked limits. The lock also holds `signoff/dunstable_eco3.limits.toml`, the same limits for an
ECO 3 level, which no configuration includes, since no ECO 3 was made. The ECO levels stay in
`eco/` at commit 2b23457 (Tools and tests).

**Release 1.5 is signed off at commit 7c88085: SIGNOFF PASS on `dunstable` (29 checks), and the
project's own scripts pass on the same database.** `make signoff SIGNOFF_FLAGS=--record` in a clean
clone of that commit built the database and ran the own scripts on it; the sign-off and the board's
lane table ran to their end on the same database in the same build folder, and the TopMetal2
wide-line check ran on its GDS by its make target (`make -C checks tm2-space`, commit 8b4ac49)
(`runs/release_1_5.rst`). The commits after 7c88085 add that check and the run's records, tables
and documents; none changes the RTL, the constraints, the flow or the sign-off configuration.
`make signoff` in a clean clone of commit 8b4ac49 rebuilt the same database, every stage byte for
byte and the GDS but for its date stamps, and its own scripts, the TopMetal2 check among them,
passed on it. `signoff/pending` is empty.

The database for chip assembly is `build/flow/6_final.odb` with its GDS `build/flow/6_final.gds`.
`make views` writes its hand-off views, and the data sheet, pinout, spare-cell table and lane table
in `doc/` and the picture above are this run's.

Every figure in this table comes from the release 1.5 run (commit 7c88085, `build/signoff/full` of
the clean clone, whose figures `runs/signoff.csv` holds) and from the own scripts on its database.

| Target (the specification's) | Limit | Release 1.5 | Source |
|---|---|---|---|
| Setup, `func` at slow (1.08 V, 125 C) with 5% OCV | slack >= 0 | met, +0.132 ns (monitor memory read into `mon_word[3]`); recovery +0.082 ns (`spi_cs_n` to `tx_shift[1]`) | sign-off |
| Setup, `func` at typical and fast | slack >= 0 | met, +2.100 and +2.036 ns; recovery +1.398 and +2.146 ns | sign-off |
| Hold, `func`, slow / typical / fast | slack >= 0 | met, +0.109 / +0.094 / +0.070 ns | sign-off |
| Both modes (`shift` at 40 ns), every corner | slack >= 0 | met; shift hold +0.095 / +0.067 / +0.061 ns, `spi_miso` output setup in shift +0.020 ns at slow | sign-off |
| Lane window (each lane, every corner) | +-0.6 ns less 50 ps | met, lane B the worst at every corner: +0.0114 / +0.0007 ns (setup / hold) at slow, +0.0006 / +0.232 ns at typical, +0.042 / +0.352 ns at fast; board table lane A -0.546 / +0.531 ns, lane B -0.549 / +0.539 ns at slow | sign-off; board table (`make -C flow pad-spread`) |
| Insertion delay from the pad | 3.5 ns | at most 2.889 (DCO fall), 2.839 (CORE_CLK), 2.827 ns (MON_CLK) at slow, extracted | own clock report (`make -C flow clock-report`) |
| Skew, CORE_CLK / DCO / MON_CLK / SCK | 0.6 / 0.5 ns | 0.447 / 0.433 / 0.410 (falling edge 0.182) / 0.301 ns at slow, extracted | own clock report |
| Slew, capacitance, fanout | Liberty limits | met, 0 pins over at every corner in both modes | sign-off |
| Clock slew | 150 ps at typical | met, 78.1 ps (`fall_q[3]`) | sign-off |
| Utilization (cells and macros over the core less the keep-out), routed | 52% +-0.5 | 51.8213% | own check (`make -C checks utilization`) |
| Die | at most 4,691,556 um2 | 2,166 um square, 4,691,556 um2 | sign-off |
| Supply grid | every pin on its net | met, grid 11 of 11 items | sign-off |
| Static IR drop per rail | 3% | VDD 0.057%, VSS 0.065% | sign-off |
| Power, `test=workload` at typical | reported | 60.0 mW (clock network 23.8 mW, pads 11.6 mW) | sign-off |
| DRC | no marker | no marker (862 rules) | sign-off |
| TopMetal2 wide-line space (the kit's TM2.bR) | 5 um beside a line wider than 5 um over more than 50 um | met, no marker among 3,057 TopMetal2 shapes (189 wider than 5 um) | own check (`make -C checks tm2-space`), in place of the kit's deck |
| Antenna, LVS, equivalence | clean | clean; LVS 142,771 instances, 51,761 nets, 59 ports | sign-off |
| Crossings | every crossing listed and structured | 16 of 16 | sign-off |
| Gate-level runs | 24 of 24 | 24 of 24 (synthesized and final netlists) | sign-off |
| Coverage, lines and branches | 90% | 98.4% and 98.2% | sign-off |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 20 of 20 | sign-off |
| Scan shift, four-state reset | every chain, no unknown | 4 chains of 1,263, 1,263, 1,263 and 1,260 flops with 10 lockup latches, 8 idle spare flops outside them; RTL, synthesized, placed and routed netlists with the REVISION read | own checks (`make signoff`) |
| Spare cells | inputs tied, outputs open, DCO group 60 um from the DCO tree and spines | 8 groups pass, the DCO group 97.3 um from the DCO tree, every group 85.2 um or more | own check (`make -C checks spare-table`) |
| Sustained workload, `bench_drive_msps` | 100.0 | 100.0 | sign-off goals |
| Light-to-record spread | longer MON_CLK half-cycle plus one sample | 9.6 ns; 10.6 ns at 45/55 duty | sign-off bench figures |
| Cells, estimate about 32,000 | nearest with FIR_TAPS 6..12 | 36,944 logic cells | sign-off |

## Release 1.4 (ECO 2)

ECO 2 adds a read-only REVISION register at 0x1A (1 on ECO 2, 0 on releases 1.2 and 1.3) and eight
groups of spare cells for metal-only fixes, as a functional ECO on the release 1.3 database
(*Dunstable-MDL specification*, section ECO 2: revision register and spare cells; design review
cases F1 to F9). Its RTL and test change is one more patch, `eco/eco2.patch`, applied on top of
ECO 1's copy under `build/eco2/src`. The stages in `eco/eco2.mk` start from ECO 1's
`eco1_final.odb`, and `signoff/dunstable_eco2.toml` signs the result off with the same limits, a
frozen table against the ECO 1 database and the ECO's own goals. The RTL, bench and scripts of
releases 1.2 and 1.3 are unchanged.

**Release 1.4 is declared at commit 7f49392, and its three levels are signed off: SIGNOFF PASS
on `dunstable` (29 checks), `dunstable_eco1` (30) and `dunstable_eco2` (30, the frozen check among
them).** `make signoff SIGNOFF_FLAGS=--record` ran in a clean clone of that commit with nothing
pulled in while it ran (`runs/release_1_4.rst`), in 3 h 48 min, the first whole run of its side-by-side
form. It rebuilt release 1.2's and ECO 1's databases byte for byte as in releases 1.2 and 1.3, and
ECO 2's byte for byte as in the development run (`runs/eco2_first_pass.rst`). The commits after
7f49392 hold the run's records, the generated tables, the picture and the documents; none changes
the RTL, constraints, flow, ECO stage scripts or sign-off configurations. `signoff/pending` is
empty.

Release 1.4's database is ECO 2's, `build/eco2/eco2_final.odb` with its GDS
`build/eco2/eco2_final.gds`, which `make signoff` builds at commit 2b23457, where `make views`
writes its hand-off views. Release 1.5 replaces it at chip assembly, as release 1.4 replaced release
1.3, of which no die is made (F5).

Every figure in this table comes from the release 1.4 run (commit 7f49392, `build/signoff/eco2_full`
of the clean clone, whose figures `runs/signoff.csv` holds for `dunstable_eco2`), and from the own
scripts of `make eco2-own` in the same run. Each equals the development run's.

| Target (the specification's) | Limit | Release 1.4, ECO 2 database | Source |
|---|---|---|---|
| Setup, `func` at slow with 5% OCV | slack >= 0 | met, +0.027 ns (drive-capture memory read into `drv_word[24]`) | sign-off |
| Setup, `func` at typical and fast | slack >= 0 | met, +2.482 and +2.281 ns; recovery +0.665 / +1.720 / +2.342 ns | sign-off |
| Hold, `func`, slow / typical / fast | slack >= 0 | met, +0.095 / +0.095 / +0.076 ns | sign-off |
| Both modes (`shift` at 40 ns), every corner | slack >= 0 | met; shift hold +0.095 / +0.083 / +0.076 ns | sign-off |
| Lane window (each lane, every corner) | +-0.6 ns less 50 ps | met, unchanged from ECO 1: +0.0084 / +0.0021 ns (setup / hold) at slow, +0.0072 / +0.228 ns at typical, +0.049 / +0.341 ns at fast; board table lane A -0.548 / +0.531 ns, lane B -0.545 / +0.542 ns at slow | sign-off; `make -C eco -f eco2.mk lanes-final`; board table (`make -C flow pad-spread`) |
| Insertion delay from the pad | 3.5 ns | at most 2.967 (CORE_CLK), 2.887 (DCO fall), 2.809 ns (MON_CLK) at slow, extracted | own clock report (`make -C eco -f eco2.mk clock-report`) |
| Skew, CORE_CLK / DCO / MON_CLK / SCK | 0.6 / 0.5 ns | 0.520 / 0.481 / 0.445 / 0.299 ns at slow, extracted | own clock report |
| Slew, capacitance, fanout; clock slew | Liberty limits; 150 ps | 0 pins over; 113 ps | sign-off |
| Utilization, routed | 52% +-0.5 | 52.4900% (52.4433% without spares) | own check (`make -C checks utilization`) |
| Static IR drop per rail; power at typical | 3%; reported | VDD 0.061%, VSS 0.087%; 66.9 mW | sign-off |
| DRC, LVS, equivalence, gate-level runs | clean | no marker (862 rules), LVS clean, equal to the patched netlist, 24 of 24 | sign-off |
| Crossings | every crossing listed and structured | 16 of 16 | sign-off |
| Coverage, lines and branches; mutants | 90%; 26 of 30 and 14 of 20 | 98.4% and 98.4%; 27 of 30 and 20 of 20 | sign-off |
| Scan shift, four-state reset | every chain, no unknown | 4 chains, 8 idle spare flops outside them; RTL, synthesized and routed netlists with the REVISION read (0x00000001) | own checks (`make eco2-own`) |
| Spare cells | inputs tied, outputs open, DCO group 60 um from the DCO tree and spines | 8 groups pass, every group 73 um or more from the DCO tree | own check (`make -C eco -f eco2.mk spare-table`) |
| Sustained workload; spread | 100.0; longer half-cycle plus one sample | 100.0; 9.6 ns, 10.6 ns at 45/55 | sign-off bench figures |

The ECO's own targets, on the frozen check's figures. The bounds were set from the patch's
synthesis and the spare plan before the first full ECO 2 run, with their reasons in
`signoff/dunstable_eco2.toml`.

| Figure | Bound | Measured |
|---|---|---|
| cells added | 300 | 138 |
| cells removed (swept gates) | 40 | 8 |
| cells resized | 50 | 0 |
| cells moved | 0 | 0 |
| nets rerouted | 1,000 | 184 |

The frozen check kept every port, pin, the pin order, the outline and the placement of every ECO 1
cell but the 8 swept gates that `frozen.except` names (`eco/swept.py`).

**Spare cells.** Eight groups (five CORE_CLK groups spread by the registers' density, and one each
in the DCO, MON_CLK and SCK regions), each of two inverters, a NAND2, a NOR2, an AOI21, an OAI21, a
MUX2, a buffer and an `sg13g2_sdfrbp_1`, every input on a tie cell of its group and every output
open, dont_touch. A group has two tie-lows and a tie-high, not one of each, since a tie cell may
drive at most eight pins (Liberty's fanout limit). Every group stands 73 um or more from any cell
on a DCO clock net and from the lane spines. `doc/spare_cells.rst` lists them, and
`doc/integration.rst` gives the metal-only procedure.

## Release 1.3

Release 1.3 is release 1.2 with ECO 1, which ties the monitor record to the light (review case S3,
*Dunstable-MDL specification*, section ECO 1: record tied to the light). It is declared at commit
6f4c493. `make signoff SIGNOFF_FLAGS=--record` ran in a clean clone of that commit with nothing
pulled in while it ran (`runs/release_1_3.rst`). It rebuilt release 1.2's database from the
frozen sources, byte for byte the same as release 1.2's, signed it off, made ECO 1 on it and
signed that off. The commits after 6f4c493 up to 44a4862 run `make test`'s parts side by side, fix
the ECO's lane table step (below), add `make eco-converge` and update the documents and records.
The later ones add ECO 2 (above) and extend the own checks (spare flops in the scan check, four
decimals of utilization, the four-state run's SPI read). None of them changes release 1.3's RTL,
constraints, flow, ECO 1 stage scripts or sign-off configurations.

**Both levels are signed off: SIGNOFF PASS on `dunstable` (29 checks) and on `dunstable_eco1`
(30 checks, the frozen check among them).** The project's own scripts passed on both databases
in the same run, with one gap: the ECO's table of the lane window at every corner beside release
1.2's (`make -C eco lanes-final`) did not come out, since its script found no release figures in a
clean build and the step hid the failure in a pipe. The sign-off's slack check reads the same
windows at every corner and passed. Commit cbfc592 fixes the step, and the table, made afterwards
in the same clone, shows both lanes unchanged at every corner (`runs/release_1_3.rst`).
`signoff/pending` is empty.

Until release 1.4, the database for chip assembly was ECO 1's, `build/eco1/eco1_final.odb` with
its GDS `build/eco1/eco1_final.gds`, and the data sheet, pinout and lane table in `doc/` came from
it (`make views-release-1.3` still writes its views). Release 1.2's database
(`build/flow/6_final.odb`) stays the frozen starting point of the ECO.

The RTL, bench and scripts of release 1.2 are frozen, so `make` still rebuilds its database. The
ECO's change is one patch, `eco/eco1.patch`, which `make eco-src` applies to a copy under
`build/eco1/src`. The ECO stages in `eco/Makefile` then work on the release 1.2 database, and
`signoff/dunstable_eco1.toml` signs off the result with the same limits, a frozen table and the
ECO's own targets.

The release 1.4 run rebuilt both of these databases byte for byte and signed them off again
(SIGNOFF PASS on `dunstable` and `dunstable_eco1`) with the same figures, so `runs/signoff.csv`
did not change. Every figure below comes from the release 1.3 run (commit 6f4c493, `build/signoff/full` and
`build/signoff/eco1_full` of the clean clone, recorded in `runs/signoff.csv` and
`runs/release_1_3.rst`) unless it names another. The flow's extraction is the sign-off's
(`flow/rc.tcl`), and the project's own clock report reads it.

| Target (the specification's) | Limit | Release 1.3, ECO database | Release 1.2 database | Source |
|---|---|---|---|---|
| Setup, `func` at slow (1.08 V, 125 C) with 5% OCV | slack >= 0 | met, +0.028 ns (drive-capture memory read into `drv_word[24]`) | met, +0.090 ns (monitor reset into `rd_bin_q`) | sign-off |
| Setup, `func` at typical and fast | slack >= 0 | met, +2.482 and +2.281 ns; recovery +1.718 and +2.340 ns | met, +2.466 and +2.271 ns | sign-off |
| Hold, `func`, slow / typical / fast | slack >= 0 | met, +0.095 / +0.095 / +0.076 ns | met, +0.129 / +0.102 / +0.078 ns | sign-off |
| Both modes (`shift` at 40 ns), every corner | slack >= 0 | met; shift hold +0.095 / +0.083 / +0.076 ns | met; shift hold +0.018 / +0.036 / +0.051 ns | sign-off |
| Lane window (each lane, every corner) | +-0.6 ns less 50 ps | met, unchanged: +0.0084 / +0.0021 ns (setup / hold) at slow, +0.0072 / +0.228 ns at typical, +0.049 / +0.341 ns at fast; board table lane A -0.548 / +0.531 ns, lane B -0.545 / +0.542 ns at slow | the same | sign-off; board table (`make -C flow pad-spread`) |
| Insertion delay from the pad (CORE_CLK, DCO, MON_CLK) | 3.5 ns | at most 2.967, 2.887, 2.809 ns at slow, extracted | at most 2.954, 2.883, 2.748 ns | own clock report (`make -C eco clock-report`, `make -C flow clock-report`) |
| Skew, CORE_CLK / DCO / MON_CLK / SCK | 0.6 / 0.5 ns | 0.521 / 0.494 / 0.445 / 0.294 ns at slow, extracted | 0.509 / 0.481 / 0.412 / 0.292 ns | own clock report |
| Slew, capacitance, fanout | Liberty limits | met, 0 pins over | met, 0 pins over | sign-off |
| Clock slew | 150 ps at typical | met, 113 ps | met, 112 ps | sign-off |
| Waveform address to DAC FIFO write | 15 cycles | 12 cycles, every sample | 12 cycles | `make units`, `make eco-units` |
| Light-to-record spread (ECO 1's limit: longer MON_CLK half-cycle plus one sample) | 10 ns + 10 ns at 50% duty | 9.6 ns; 10.6 ns at 45/55 duty | 27.9 ns (no limit) | sign-off bench figures; `make eco-spread-release` |
| Trigger to light | equal shot to shot | 633.0 to 659.3 ns over 20 shots, first shot after each reset within the spread | the same | sign-off bench, `+test=resets,first_shot` |
| Sustained workload, `bench_drive_msps` | 100.0 | 100.0 | 100.0 | sign-off goals |
| Utilization (cells and macros over the core less the keep-out) | 52% +-0.5, routed | 52.43% | 52.07% | own check (`make -C checks utilization`) |
| Die | at most 4,691,556 um2 | 2,166 um square, 4,691,556 um2 | the same | sign-off |
| Southwest keep-out, a fifth of the core width | empty | 340.20 um square; placement check passes with every release cell held | 340.20 um square, no cell and no Metal1 to Metal5 | sign-off |
| Signals Metal1 to Metal5, grid TopMetal1/2 and Metal5 over SRAMs | as stated | routing, grid and antenna checks pass | the same | sign-off |
| Static IR drop per rail | 3% | VDD 0.061%, VSS 0.087% | VDD 0.061%, VSS 0.085% | sign-off |
| Power, `test=workload` at typical | reported | 66.9 mW | 66.3 mW | sign-off |
| DRC, LVS, equivalence, gate-level runs | clean | no marker (862 rules), LVS clean, equal to the patched netlist, 24 of 24 | the same, equal to the release netlist | sign-off |
| Crossings | every crossing listed and structured | 16 of 16, with the light toggle's synchronizers | 15 of 15 | sign-off |
| Coverage, lines and branches | 90% | 98.4% and 98.4% | 98.2% and 98.2% | sign-off |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | 27 of 30 and 20 of 20 | sign-off |
| Scan shift and the four-state reset | every chain, no unknown output | pass: 4 chains on the ECO netlist; RTL, synthesized and routed netlists | pass, placed and routed netlists | own checks (`make eco-own`, `make own-final`) |
| Cells, estimate about 32,000 | nearest with FIR_TAPS 6..12 | 36,790 logic cells | 36,798 logic cells at 6 taps (41,024 at 8) | sign-off; `runs/fir_taps.rst` (508f793) |

The ECO's own targets, on the frozen check's figures. The bounds were set from the patch's
synthesis before the first ECO run, with their reasons in `signoff/dunstable_eco1.toml`.

| Figure | Bound | Measured |
|---|---|---|
| cells added | 1,000 | 740 |
| cells removed (swept gates) | 250 | 190 |
| cells resized | 200 | 4 |
| cells moved | 0 | 0 |
| nets rerouted | 3,000 | 1,534 |

The frozen check kept every port, pin, the pin order, the outline and the placement of every
release cell but the 190 swept gates that `frozen.except` names (`eco/swept.py`).

## Release 1.2

Release 1.2 was declared at commit 64ff8fc after its own clean-clone run (`runs/release_1_2.rst`):
SIGNOFF PASS on `dunstable`, 29 checks, with the own scripts passing. Its RTL is unchanged since
release 1.0 (last change f4bc97a). The release 1.3 run rebuilt the same database from the same
frozen sources, and its figures are in the table above.

## Closed and open

Closed in release 1.5 (`runs/release_1_5_first_pass.rst`, `runs/release_1_5_second_pass.rst` and
`runs/release_1_5_third_pass.rst` have its first three layouts and `runs/release_1_5.rst` its
release run), each RTL repair with a test that fails on the RTL before it (`doc/verification.rst`,
section Release 1.5):

- The lock-in's t = 0 is tied to the light (G1): over 12 shots with MON_CLK 100 ppm fast, t = 0
  falls 213 to 223 ns before the light at the ADC, where release 1.4 placed it 800 to 822 ns before,
  and LOCKIN_I stays within a one-sample shift of its window (`+test=lockin_repeat`).
- A BIAS write discards a step under way (G2), the LMS update is rounded for mu 13 to 15 (G3), the
  shot window's fit cannot wrap (G4, found by a review of every sum, product and shift), and STATUS
  keeps the last shot's bank over the datapath reset (G5).
- Writing N = 0 or H = 0 stops the lock-in windows at once (G10): the window under way is discarded
  and none starts before the first marker after both are non-zero (`bias_windows_off`,
  `+test=windows_off`).
- `lms_busy` stays set until the pass has set commit pending (G17). It fell two cycles earlier, so
  a shot starting in those cycles armed a capture and a host shadow write was served. The unit runs
  `lms` and `lms_6` start a shot in each cycle from two before to three after the engine's return to
  idle and check the commit gap of every pass; `lms_busy_break`, on a copy without the hold, fails at
  0 and 1 cycle after idle.
- The first layout's misses (G11 to G15): MON_CLK falling-edge skew 0.837 ns, now 0.182 ns at slow;
  DCO skew 0.660 ns, now 0.433 ns; the antenna violation at a hold cell's input; scan-shift hold
  -0.039 ns at slow, now +0.095 ns; and the lane window, lane B -0.0125 ns on the first layout, now
  +0.0006 ns at worst by the sign-off (lane B setup at typical, lane B hold +0.0007 ns at slow).
- The second layout's misses (G16, G18 to G20): the 216 supply pins of the ADC delay cells and the
  spare cells are on their nets and the IR drop is read; the SCK leaf buffer stands at its
  registers (clock slew 78.1 ps at typical at worst); memory inputs are buffered again after the
  hold repair (no pin over its slew limit); and the `sg13g2_buf_8` tree leaves bring the routed
  utilization from 52.5909% to 51.8213%. The earlier SRAM read clock that the smaller leaves seemed
  to need (G21) broke CORE_CLK skew on a development run (0.979 ns), and the release keeps the
  setting at 0.3 ns, with the monitor memory's read at +0.132 ns by the sign-off.
- The core ring broke the kit's TopMetal2 wide-line space (G22): its VDD and VSS rails, 10 um
  wide, stood 4 um apart over 1,729.6 um on the south and north sides, against 5 um (TM2.bR), and
  the sign-off's drc did not show it. The rails are now 5 um apart, and the own check `make -C
  checks tm2-space` finds no marker on the release GDS (3,057 TopMetal2 shapes, 189 of them
  wider than 5 um); it fails on two such rails 4 um apart.
- The monitor ADC's hold: a delay cell on each `mon_d` bit moves the sampling point into the
  ADC's window, where release 1.4 kept 0.15 ns of margin at slow.
- CI runs the early sign-off on every level that the build holds, `dunstable` (`make
  flow-place`); the ECO levels left the build and CI with release 1.5. `.ci/run` passed from a clean
  clone of commit 38acbc6 with an empty HOME in 77 minutes, on cores 0 to 6 of a machine whose
  other cores ran a flow.
- The documents' stale board figures, the lane clocks' 50 ps uncertainty, and the gaps that a
  reader of the specification and the interface document would hit (commit 2b23457).

Closed in release 1.4 (`runs/eco2_first_pass.rst` has ECO 2's development, `runs/release_1_4.rst`
its release run):

- Host software can tell the releases apart from release 1.4 on (REVISION), and a metal-only ECO
  can step the number and use the spare cells.
- The reset matrix's last open cell: the CSR resets in pairs and all three together, at one frame,
  from random start states over the DAC FIFO and monitor crossings, in a unit bench on the ECO 2
  RTL (`tests/csr_reset_tb.sv`, `make eco2-units`), every check seen failing on a planted fault.
- The scan check accepts idle spare flops outside the chains (F1), the utilization check prints
  four decimals (F4), and the four-state run reads REVISION over SPI (F6), each seen failing on a
  bad input.
- `make signoff` ran whole in its side-by-side form: 3 h 48 min over three levels, against 4 h 23 min
  for release 1.3's serial run over two, and the plan's 4 h 30 min. Its first clean run stopped
  after 15 minutes on an order that only a clean build shows (the floorplan check beside
  placement); commit 7f49392 runs each step's own sub-make in order.
- CI (`make test`) took 1,254 s (20.9 minutes) with its four parts, at the landing of commit
  6c9a447.
- The hand-off Liberty views carried the board's input buffer in every arc, since the model
  generator counts an input's driving cell into it: 50 to 95 ps in the fast model's clock-tree
  arcs on the release 1.3 database, which would read hold at the board's receivers better than it
  is. They are now written without the board drivers (commit f5ba4e7).

Closed in release 1.3 (`runs/eco1_first_pass.rst` has the ECO's development, `runs/release_1_3.rst`
its release run):

- The LMS alignment uncertainty (second review case S3). The spread from the light to the record was
  27.9 ns on the release 1.2 RTL (one core period and one MON_CLK cycle), which averages the
  response with a gain of 0.92 at 10 MHz and 0.59 at 25 MHz; the specification's section Alignment
  limit now states that figure. ECO 1 starts the record from a light toggle on the DCO side, and the
  spread is 9.6 ns at 50% MON_CLK duty and 10.6 ns at 45/55, inside the longer half-cycle plus one
  sample (review cases E1 to E6, `doc/design_review.rst`).
- LMS convergence with C and D from the new calibration (E4). The ECO bench's own LMS run checks
  each pass against the model and shows no convergence, since its table is not the plant's
  inverse. `make eco-converge` adds a run on a linear plant that two taps undo: LMS_ERROR 33.0
  times lower over sixty passes and every tap within 7 codes of the inverse
  (`build/signoff/eco1_converge` in the working tree, with the patch of commit 99d158d). It fails,
  as it must, with D five samples off (`build/signoff/eco1_converge_fault`, 1.0 times lower). It
  stands outside the ECO level's bench, which holds its limit of twelve runs, and outside the
  release run, which came before it. The run and the model show convergence with the record on
  whole samples; the residual is open (below).

Closed in release 1.2 (`runs/sixth_pass.rst` has each cause and the figures before and after):

- The lane window on lane B. Its centre moved between corners with the pads' rise and fall, which
  lie 0.09 ns apart at slow and 0.26 ns at typical, and every cell knob moved slow and typical
  alike. The lane trim's last step now moves lane B's clock tap out along its trunk as a buf_8,
  trading cell delay on the clock side for wire delay, which follows only the capacitance scale.
  The clock then moves 9 ps more at typical than at slow, and lane B went from -1.0 ps to +4.3 ps
  at its worst corner.
- DCO skew on the routed chip, 0.612 ns at slow against 0.5 once it was read on the extraction: a
  trunk buffer that the repair step put under `read_alive_q`, after counting an idle inverter copy
  as a buffer, is taken out by a clock ECO stage (`flow/clock_eco.tcl`), 0.481 ns.
- The project's own checks now run on the routed database in `make signoff`: insertion and skew
  with the sign-off's extraction, and scan shift and the four-state reset on the final netlist.
- The reset matrix's five cells without a test: unit runs step the datapath, DCO and MON_CLK resets
  over the DAC FIFO and monitor crossings and chip select over the held frame's crossing and from
  random states, each check seen failing on a planted fault (`doc/verification.rst`).

Release 1.1 closed setup at slow, the slew pins and hold after the ECO (`runs/fifth_pass.rst`),
release 1.0 the shift-mode hold, the clock slew, the capacitance misses, the Metal2 density and
the utilization band (`runs/fourth_pass.rst`).

Open in release 1.5:

- The lane window has little room: lane B stands at +0.0006 ns by the lane trim's reading and the
  sign-off's (setup at typical; hold +0.0007 ns at slow), and a round that loses ends the trim.
- The SRAM read clocks rest on the tree step's coarse estimate (G21): the setting that meets the
  monitor memory's read on this tree was chosen from two runs, and a new tree must be read again.
- The pending-marker path of the monitor (a flip seen while no entry is pushed) is reached only by
  the monitor unit bench's MON_CLK release step, not by the chip bench.
- `+test=lockin_repeat` finds release 1.4's fault statistically: it failed on every one of 96 seeds
  tried, and at the issue's 20 ppm 12 shots caught only 17 of 32, so the run uses 100 ppm.
- `light_tb`'s marker check has no planted fault of its own.
- Four mutants survive (the bars, 26 of 30 and 14 of 20, are met: 26 and 20). Two are new with the
  light marker's RTL: the LMS state compare in `group_has_sample` with `state_q[1]` stuck at 1, and
  the inverted first stage of the SPI write request's synchronizer. No test was added for them.
- CI took 2,560 s (42.7 minutes) at the landing of commit 8b4ac49, by the landing's own report; the
  load on the machine it ran on is not known, and its time on a quiet one was not measured.

Open, none of them on the pending list, since the sign-off does not judge them:

- The cone comparison of both ECOs runs on 256 random words, so a change that shows only at rare
  inputs goes unseen, as REVISION's did (F9). ECO 2 lists its ties in `eco/encoded2.txt`, and the
  sign-off's equivalence check proves the result. A later ECO must list its new cells the same way.
- No pair of CSR resets runs through the chip's pins, so trigger counting, memory refusal and the
  bias window see no pair (the unit bench covers the FIFO crossings).
- The mutants check drew no mutant in the revision logic. REVISION's checks are seen failing on the
  bench's planted wrong value and in `spi_csr`.

- The half-sample residual that the calibration of C and D leaves (E4) is not run on RTL, since the
  bench's plant samples whole samples. The reference model's estimate for a white drive on the
  convergence run's plant (`python3 eco/lms_residual.py build/eco1/converge/model`, 80 passes)
  gives LMS_ERROR 37.8 times lower with no residual, 2.5 times lower with the taps far from the
  inverse at a quarter sample, and no convergence at half a sample (tap 0 at its limit). The
  specification and the interface document tell the host to low-pass its shapes and to check
  LMS_ERROR after calibration.
- DCO skew on the ECO database is 0.494 ns at slow, 6 ps under its limit (0.481 ns in release 1.2),
  after the light toggle joined a DCO leaf. On the ECO 2 database of release 1.4 it reads 0.481 ns,
  with no DCO tree cell or net changed. MON_CLK skew rose from 0.412 to 0.445 ns, and its
  later tree leaves the monitor ADC's hold at `mon_d` 0.15 ns of margin against the ADC's 2.5 ns at
  slow, down from 0.21 ns. The `mon_clk` duty cycle that the chip takes at slow narrowed from 24.8
  to 90.3% to 25.5 to 71.2%, since the ECO's falling-edge paths get half a cycle (data sheet).
- The tree step of release 1.2 still leaves idle inverter copies on three DCO and twelve MON_CLK
  leaves, and the lane spines were balanced on the placement estimate. Fixing both in the tree step
  changes every stage from the tree on and was not run.
- The first SPI frame after a chip reset needs 75 ns from `rst_n` with chip select high to its first
  SCK edge (specified in `doc/interface.rst`); the crossing proofs rest on properties that the unit
  benches check.
- The DAC FIFO reset benches have a sample source in place of the wave player and the FIR.
- The scan check's chip-select bad input uses the placed database only: its case stops on the
  routed one (ODB-0373, a dont_touch net). The spares' bad inputs run on the routed ECO 2 database.

Two of the four surviving mutants were release 1.4's too. The SPI write-seen flag without a reset
differs only while the register file is held in reset; a chip-bench test sends whole SPI frames
during the reset (`+test=spi,reset_write`) and still cannot see it at the pins, since the same reset
clears the held frame. Port B of the monitor memory clocked on the other edge is invisible because
its inputs hold for the whole cycle. Release 1.4's third survivor, the LMS accumulators loading
while the engine is idle, was not drawn this time.

## Documents

- `doc/plan.rst`: the specification, with its floorplan and clocking and the derived sizes and margins.
- `doc/interface.rst`: ports, registers, memory map, what happens where requests meet, and the data
  sheet at the pads with the board's lane table (`doc/datasheet.rst` and `doc/lane_spread.rst`,
  generated from the database of the release 1.5 run).
- `doc/integration.rst`: notes for chip assembly and the board, with the pinout (`doc/pinout.rst`,
  generated), the spare cells (`doc/spare_cells.rst`, generated from the database of the release
  1.5 run) and the metal-only procedure.
- `doc/verification.rst`: the chip bench's tests and the reset matrix, with the cells no test covers.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `runs/`: the table of flow runs and a record of each run that decided something.
  `runs/release_1_5_first_pass.rst`, `runs/release_1_5_second_pass.rst` and
  `runs/release_1_5_third_pass.rst` have release 1.5's first three layouts and
  `runs/release_1_5.rst` its release run, `runs/eco2_first_pass.rst` ECO 2's development and `runs/release_1_4.rst` the release 1.4 run,
  `runs/eco1_first_pass.rst` ECO 1's and `runs/release_1_3.rst` the release 1.3 run;
  `runs/sixth_pass.rst` has the closure of release 1.2 and `runs/release_1_2.rst` its run (`runs/fifth_pass.rst` and
  `runs/release_1_1.rst` those of release 1.1, `runs/fourth_pass.rst` and `runs/release.rst` those of
  release 1.0).

## Tools and tests

The project needs the installed OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT`, and the machine's `signoff`
command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

The test command, which CI runs from `.ci/run`:

    make test

It runs two parts side by side, each in order. The first runs the reference model's own tests and
checks the generated cases (`make model`), the unit benches (`make units`: the latency check, the
light sweeps and the light reset bench, the CSR reset pair bench, and the lock-in marker, BIAS
write, shot window fit and LMS rounding benches, each of the last three also on a copy of the RTL
with its repair taken out, which must fail) and `signoff run signoff/dunstable.toml --only
lock,design,bench,coverage,mutants` on the RTL and the chip bench (`make function`). The second
runs the flow from synthesis through detailed placement with its floorplan check, the lane pad
spread's width and `signoff run --early` on the placed database (`make flow-place`), and the
project's own checks (scan shift, four-state reset with its SPI read of REVISION, utilization),
each also seen failing on a bad input, and the TopMetal2 wide-line check on its bad case alone, since
CI streams no chip (`make checks`). `dunstable` is the one level that the build
and CI hold, so the early run covers every level.

Only `make signoff` runs the layout: every stage to GDS (`make flow-gds`, with the revision tie
pairs and the spare groups placed after the clock trees), the own scripts on the database (clock
insertion and skew with the sign-off's extraction, scan shift and the four-state reset on the
placed and routed netlists, the routed utilization band, the spare table with the spares' bad
inputs, the TopMetal2 wide-line space on the streamed chip), the whole `signoff run signoff/dunstable.toml` and the board's lane table (`make
function-final`). The model and the unit benches run beside the flow, and the own scripts beside
the sign-off (`make -j4`). The router keeps cores 7 to 14 and the sign-off and own scripts take
cores 0 to 6. `make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`, which
sign-off's record check compares later runs with.

The ECO levels of releases 1.3 and 1.4 (`eco/`, with their sign-off configurations, now
`eco/dunstable_eco1.toml` and `eco/dunstable_eco2.toml`) are outside the build and CI from release
1.5 on, since release 1.5 is a new layout of the whole RTL. Their patches apply to the sources before the fold, so they run
at commit 2b23457, where `make signoff` builds releases 1.2, 1.3 and 1.4 and `make test` checks all
three levels.

**TopMetal2 wide-line space.** The kit's rule TM2.bR (5 um beside a TopMetal2 line wider than 5 um
over a parallel run of more than 50 um) is part of the kit's deck that the sign-off's drc runs, but
that deck reports no marker for it even on two 10 um rails 4 um apart: it writes the rule as a
separation of TopMetal2 from its own wide part, which the second copy of the neighbouring line
shields, so the sign-off's drc passes a core ring whose rails break it (design review G22). Only this rule has an own check in its
place: `make -C checks tm2-space` (`checks/tm2_wide_space.drc`) measures it on the streamed chip with
the separation transparent and ends in `TM2 WIDE PASS` or `TM2 WIDE FAIL`; `make -C checks
tm2-space-bad` must fail on the case `tests/cases/tm2_wide_space.py`. The sign-off item stays the
sign-off's; no pending row is kept for it, since nothing under it fails.

`make views` then writes the hand-off views of the release database under `build/views`, and `make
views-docs VIEWS_RUN=...` the pinout, data-sheet and spare-cell tables in `doc/`. `make layout-png`
draws the picture above from the database's GDS (`flow/chip_png.py`).
