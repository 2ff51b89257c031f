# Dunstable-MDL

Dunstable-MDL is a modulator drive linearizer in IHP SG13G2. It plays stored 1,024-sample pulse
shapes on a trigger, turns each sample into the 12-bit DAC code that undoes the electro-optic
modulator's raised-sine transfer (table interpolation, tracked bias, pilot dither and a
predistortion FIR), and sends them over two SDR lanes to a 100 MS/s DAC. A photodiode monitor ADC
closes two loops: an I/Q lock-in bias tracker and a block-LMS engine that adapts the FIR. The core
runs at 115 MHz; DCO, MON_CLK and SCK are asynchronous. The chip is one flat level, `dunstable`,
with its pad ring, seven SRAM macros and about 37,000 logic cells.

![Routed chip](runs/layout.png)

The routed chip of release 1.2, drawn from its GDS by `make layout-png`: Metal1 to Metal5 in blue,
red, green, ochre and violet, TopMetal1 in grey. The four wave banks and the table SRAM stand in the
northwest, the monitor and drive-capture memories in the south, and the southwest keep-out for the
process monitor and temperature sensor is the empty square that only the TopMetal grid crosses.

## Release 1.2

Release 1.2 is declared at commit 64ff8fc. `make signoff SIGNOFF_FLAGS=--record` ran in a clean
clone of that commit with nothing pulled in while it ran (`runs/release_1_2.rst`). The RTL is
unchanged since release 1.0 (last change f4bc97a).

**The chip is signed off: SIGNOFF PASS on `dunstable`, 29 checks passed, nothing pending.** The
project's own scripts in the same run passed too: clock insertion and skew on the routed database
with the sign-off's extraction, scan shift through every chain and the four-state reset on the
placed and on the routed netlist, the routed utilization band, and the board's lane table at slow
and fast. `signoff/pending` is empty.

## Release 1.3 (ECO 1), in progress

Release 1.3 is to be release 1.2 with ECO 1, which ties the monitor record to the light (review
case S3, *Dunstable-MDL specification*, section ECO 1: record tied to the light). The release's RTL,
bench and scripts stay frozen, so `make` still rebuilds the release 1.2 database. The change is one
patch, `eco/eco1.patch`, which `make eco-src` applies to a copy under `build/eco1/src`. The ECO
stages in `eco/Makefile` then work on the release 1.2 database, and `signoff/dunstable_eco1.toml`
signs off the result with the same limits, a frozen table and the ECO's own targets.

**Release 1.3 is not declared yet.** The ECO level has been run stage by stage in the working build
folder (`runs/eco1_first_pass.rst`), not yet by one `make signoff` from a clean checkout. Until that
run, the database for chip assembly stays the release 1.2 one (`build/flow/6_final.odb`).

Figures of the ECO level's development run: `signoff run signoff/dunstable_eco1.toml` on the ECO
database made by `make -C eco final gds extract` in the working tree with the scripts of commit 7e4cb9f (run
`build/signoff/eco1_full2`, function checks in `build/signoff/eco1_function2`), and the own scripts
on the same database (`make -C eco clock-report lanes-final`, `make -C checks` as `make eco-own` runs
them). Release 1.2's figures are those of its release run.

Every check of `dunstable_eco1` passed, but not in one run, so the level is not signed off yet. In
`eco1_full2` all 29 checks but `design` passed, which failed on the bench's 15 runs (twelve at most).
The runs were then chained into twelve, and `eco1_function2` passed `design`, `bench`, `coverage`
(98.4% lines, 98.4% branches), `mutants` (27 of 30 and 20 of 20, the survivors those of release 1.2)
and `gatesim` on that list.

| Target (the specification's) | Limit | ECO 1 | Release 1.2 |
|---|---|---|---|
| Setup, `func`, registers at slow | slack >= 0 | +0.028 ns (CORE_CLK) | +0.090 ns |
| Setup, `func`, typical and fast | slack >= 0 | met, +1.718 and +2.340 ns | +2.466, +2.271 ns |
| Hold, `func`, registers at fast | slack >= 0 | +0.076 ns | +0.078 ns |
| Hold, `shift`, slow and fast | slack >= 0 | +0.095 and +0.076 ns | +0.018 ns at slow |
| Lane window, every corner | +-0.6 ns less 50 ps | unchanged: +0.0084 / +0.0021 ns (setup / hold) at slow, +0.0072 / +0.228 at typical, +0.049 / +0.341 at fast | the same |
| Insertion delay | 3.5 ns | at most 2.967 ns (CORE_CLK) at slow, extracted | 2.954 ns |
| Skew, CORE_CLK / DCO / MON_CLK / SCK | 0.6 / 0.5 ns | 0.521 / 0.494 / 0.445 / 0.294 ns at slow | 0.509 / 0.481 / 0.412 / 0.292 ns |
| Slew, capacitance | Liberty limits | met, 0 pins over | met |
| Utilization, routed | 52% +-0.5 | 52.43% | 52.07% |
| Scan shift, four-state reset | every chain, no unknown output | pass on the ECO netlist (4 chains), RTL, synthesized and routed netlists | pass |
| Light-to-record spread | longer MON_CLK half-cycle plus one sample | 9.6 ns at 50% duty, 10.6 ns at 45/55 (chip bench) | 27.9 ns (no limit) |
| Crossings, structure, equivalence, LVS, DRC, antenna, IR, power | clean | all passed: crossings 16 of 16, equivalence with the patched netlist, LVS, DRC, antenna, IR 0.087%, power 66.9 mW, gate-level runs 24 of 24 | passed |

The ECO's own targets, on the frozen check's figures (bounds set from the patch's synthesis before
the first ECO run, with their reasons in `signoff/dunstable_eco1.toml`):

| Figure | Bound | Measured |
|---|---|---|
| cells added | 1,000 | 740 |
| cells removed (swept gates) | 250 | 190 |
| cells resized | 200 | 4 |
| cells moved | 0 | 0 |
| nets rerouted | 3,000 | 1,534 |

Open for release 1.3:

- One `make signoff` from a clean checkout, which rebuilds release 1.2 and then makes and signs
  off ECO 1, has not been run; until then release 1.3 is not declared, and `runs/signoff.csv` holds
  the development run's row for `dunstable_eco1`.
- DCO skew rose from 0.481 to 0.494 ns (6 ps of room) with the light toggle's leaf. MON_CLK skew rose
  from 0.412 to 0.445 ns.
- The chip bench shows the LMS passes matching the model with the new C and D, not convergence
  (review case E4).
- The hand-off views, data sheet, pinout, lane table and picture are still release 1.2's.

## Targets and results

Every figure comes from the release 1.2 run (commit 64ff8fc, `build/signoff/full` of the clean
clone, recorded in `runs/signoff.csv` and `runs/release_1_2.rst`) unless it names another. The
flow's extraction is the sign-off's (`flow/rc.tcl`), and the project's own clock report reads it.

| Target (the specification's) | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup, `func` at slow (1.08 V, 125 C) with 5% OCV | slack >= 0 | met, +0.090 ns (monitor reset into `rd_bin_q`) | 64ff8fc, release 1.2 run |
| Setup, `func` at typical and fast | slack >= 0 | met, +2.466 and +2.271 ns | 64ff8fc, release 1.2 run |
| Hold, `func`, every corner | slack >= 0 | met, +0.129 / +0.102 / +0.078 ns at slow / typical / fast; shift +0.018 ns at slow | 64ff8fc, release 1.2 run |
| Both modes (`shift` at 40 ns), every corner | slack >= 0 | setup and hold met | 64ff8fc, release 1.2 run |
| Lane window (pad spread, each lane, every corner) | +-0.6 ns less 50 ps | met: worst +0.0084 / +0.0021 ns (setup / hold) at slow, +0.0072 / +0.228 ns at typical, +0.049 / +0.341 ns at fast; lane B -0.545 / +0.542 ns at slow in the board table (was -0.001 ns at typical in release 1.1) | 64ff8fc, release 1.2 run, board table |
| Insertion delay from the pad (CORE_CLK, DCO, MON_CLK) | 3.5 ns | at most 2.954, 2.883, 2.748 ns at slow, extracted | 64ff8fc, `make -C flow clock-report` on `6_final` in the release 1.2 run |
| Skew, CORE_CLK / others | 0.6 / 0.5 ns | 0.509 / 0.481 (DCO), 0.412 (MON_CLK), 0.292 (SCK) ns at slow, extracted | 64ff8fc, release 1.2 run |
| Slew and capacitance | Liberty limits | met, 0 pins over | 64ff8fc, release 1.2 run |
| Clock slew | 150 ps at typical | met, 112 ps | 64ff8fc, release 1.2 run |
| Waveform address to DAC FIFO write | 15 cycles | 12 cycles, every sample | 64ff8fc, `make units` |
| Trigger to light | equal shot to shot | 633 to 659 ns over 20 shots, first shot after each reset within the spread | 6f4bea1, chip bench `+test=resets,first_shot` |
| Sustained workload, `bench_drive_msps` | 100.0 | 100.0 | 64ff8fc, release 1.2 run |
| Utilization (cells and macros over the core less the keep-out) | 52% +-0.5 routed | 52.07% routed | 64ff8fc, release 1.2 run (`make -C checks utilization`) |
| Die | at most 4,691,556 um2 | 2,166 um square, 4,691,556 um2 | 64ff8fc, release 1.2 run |
| Southwest keep-out, a fifth of the core width | empty | 340.20 um square, no cell and no Metal1 to Metal5 | 64ff8fc, release 1.2 run |
| Signals Metal1 to Metal5, grid TopMetal1/2 and Metal5 over SRAMs | as stated | routing, grid and antenna checks pass | 64ff8fc, release 1.2 run |
| Static IR drop per rail | 3% | VDD 0.061%, VSS 0.085% | 64ff8fc, release 1.2 run |
| DRC, LVS | clean | no marker in any deck; LVS clean | 64ff8fc, release 1.2 run |
| Cells, estimate about 32,000 | nearest with FIR_TAPS 6..12 | 36,798 logic cells at 6 taps (41,024 at 8), the planned size corrected in the specification | 508f793, `runs/fir_taps.rst` |
| Coverage, lines and branches | 90% | 98.2% and 98.2% | 64ff8fc, release 1.2 run |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | 64ff8fc, release 1.2 run |

## Closed and open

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
  (`build/signoff/eco1_converge` in the working tree, with the patch of commit 99d158d). It fails, as it must, with D five samples off
  (`build/signoff/eco1_converge_fault`, 1.0 times lower). It stands outside the ECO level's bench,
  which holds its limit of twelve runs, and outside the release run, which came before it.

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

Open, none of them on the pending list, since the sign-off does not judge them:

- The half-sample residual that the calibration of C and D leaves (E4) is not run on RTL, since the
  bench's plant samples whole samples. The reference model's estimate for a white drive on the
  convergence run's plant (`python3 eco/lms_residual.py build/eco1/converge/model`, 80 passes)
  gives LMS_ERROR 37.8 times lower with no residual, 2.5 times lower with the taps far from the
  inverse at a quarter sample, and no convergence at half a sample (tap 0 at its limit). The
  specification and the interface document tell the host to low-pass its shapes and to check
  LMS_ERROR after calibration.
- DCO skew on the ECO database is 0.494 ns at slow, 6 ps under its limit (0.481 ns in release 1.2),
  after the light toggle joined a DCO leaf. MON_CLK skew rose from 0.412 to 0.445 ns.
- The tree step of release 1.2 still leaves idle inverter copies on three DCO and twelve MON_CLK
  leaves, and the lane spines were balanced on the placement estimate. Fixing both in the tree step
  changes every stage from the tree on and was not run.
- The first SPI frame after a chip reset needs 75 ns from `rst_n` with chip select high to its first
  SCK edge (specified in `doc/interface.rst`); the crossing proofs rest on properties that the unit
  benches check.
- In the reset matrix, no pair of two CSR resets is run, and the DAC FIFO bench has a sample source
  in place of the wave player and the FIR.
- The scan check's run on a bad input uses the placed database only: its case stops on the routed
  one (ODB-0373, a dont_touch net).

Three mutants survive. The SPI write-seen flag without a reset differs only while the register file
is held in reset; a chip-bench test sends whole SPI frames during the reset (`+test=spi,reset_write`)
and still cannot see it at the pins, since the same reset clears the held frame. The LMS accumulators
also load while the engine is idle (only power changes, since arming clears them), and port B of the
monitor memory clocked on the other edge is invisible because its inputs hold for the whole cycle.

## Documents

- `doc/plan.rst`: the specification, with its floorplan and clocking and the derived sizes and margins.
- `doc/interface.rst`: ports, registers, memory map, what happens where requests meet, and the data
  sheet at the pads with the board's lane table (`doc/datasheet.rst` and `doc/lane_spread.rst`, both
  generated from the release database).
- `doc/integration.rst`: notes for chip assembly and the board, with the pinout (`doc/pinout.rst`,
  generated).
- `doc/verification.rst`: the chip bench's tests and the reset matrix, with the cells no test covers.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `runs/`: the table of flow runs and a record of each run that decided something; `runs/sixth_pass.rst`
  has the closure of release 1.2 and `runs/release_1_2.rst` its run (`runs/fifth_pass.rst` and
  `runs/release_1_1.rst` those of release 1.1, `runs/fourth_pass.rst` and `runs/release.rst` those of
  release 1.0).

## Tools and tests

The project needs the installed OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT`, and the machine's `signoff`
command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

The test command, which CI runs from `.ci/run`:

    make test

It runs the reference model's own tests and checks the generated cases (`make model`), the unit
benches including the latency check (`make units`), `signoff run signoff/dunstable.toml --only
lock,design,bench,coverage,mutants` on the RTL and the chip bench (`make function`), the flow from
synthesis through detailed placement with its floorplan check, the lane pad spread's width and
`signoff run --early` on the placed database (`make flow-place`), and the project's own checks
(scan shift, four-state reset, utilization), each also seen failing on a bad input (`make checks`).
For ECO 1 it also runs the patched copy's model tests (`make eco-model`), its unit benches with the
light sweeps and the light reset bench (`make eco-units`), and `signoff run
signoff/dunstable_eco1.toml --only lock,design,bench,coverage,mutants` on the patched RTL and bench
(`make eco-function`).

`make signoff` rebuilds every stage from a clean checkout to GDS, runs the project's own scripts
(clock insertion and skew on the routed database with the sign-off's extraction, scan shift and
the four-state reset on the placed and on the routed netlist, the routed utilization band, the
latency check), then the whole `signoff run`, and last the board designer's lane table on the
routed database with the sign-off's own extraction (`build/flow/reports/pad_spread.rst`). It then
makes ECO 1 on that database (`make eco-gds`), runs the own scripts on the ECO database (`make
eco-own`: insertion and skew on its extraction, the lane window at every corner, utilization, scan
shift and the four-state reset) and the whole `signoff run signoff/dunstable_eco1.toml` with the
board's lane table from its extraction (`make eco-function-final`). The release 1.2 part takes
about two and a quarter hours (the release 1.2 run took 2 h 13 min) and runs outside CI. `make signoff SIGNOFF_FLAGS=--record` also renews
`runs/signoff.csv`, which sign-off's record check compares later runs with. `make views` then
writes the hand-off views under `build/views`, and `make -C views docs VIEWS_RUN=...` the pinout
and data-sheet tables in `doc/`. `make layout-png` draws the picture above from the routed GDS
(`flow/chip_png.py`).
