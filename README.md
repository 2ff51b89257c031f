# Dunstable-MDL

Dunstable-MDL is a modulator drive linearizer in IHP SG13G2. It plays stored 1,024-sample pulse
shapes on a trigger, turns each sample into the 12-bit DAC code that undoes the electro-optic
modulator's raised-sine transfer (table interpolation, tracked bias, pilot dither and a
predistortion FIR), and sends them over two SDR lanes to a 100 MS/s DAC. A photodiode monitor ADC
closes two loops: an I/Q lock-in bias tracker and a block-LMS engine that adapts the FIR. The core
runs at 115 MHz; DCO, MON_CLK and SCK are asynchronous. The chip is one flat level, `dunstable`,
with its pad ring, seven SRAM macros and about 37,000 logic cells.

![Routed chip](runs/layout.png)

The routed chip of release 1.1, drawn from its GDS by `make layout-png`: Metal1 to Metal5 in blue,
red, green, ochre and violet, TopMetal1 in grey. The four wave banks and the table SRAM stand in the
northwest, the monitor and drive-capture memories in the south, and the southwest keep-out for the
process monitor and temperature sensor is the empty square that only the TopMetal grid crosses.

## Release 1.1

Release 1.1 is declared at commit ff03929 for the RTL, the constraints and the flow. `make signoff
SIGNOFF_FLAGS=--record` ran in a clean clone started at 5e2803f; ff03929, which changes only the
lane trim stage, was pulled into the clone during its ECO, before that stage started, so every
stage of the database was built from the files of ff03929 (`runs/release_1_1.rst`). The RTL is
unchanged since release 1.0 (last change f4bc97a).

**The chip is not signed off, by one picosecond.** The run ended in SIGNOFF FAIL with 27 checks
passed, among them DRC (no marker in any deck), LVS, equivalence, gate-level simulation, crossings,
IR drop, antenna, routing and clocks. Slack and electrical failed on one lane-window endpoint,
`lane_b_d[0]` at -0.001 ns (setup at typical), and on release 1.0's pending rows for setup, slew
and the window's hold side, which had nothing left under them; with the pending list of the
commit that follows, a rerun of the timing checks on the same database reads electrical and clocks as passing and slack as open on that one endpoint.
Register setup and hold and every slew are met at every corner in both modes.

## Targets and results

Every figure comes from the release 1.1 run (commit ff03929, `build/signoff/full` of the clean
clone, recorded in `runs/signoff.csv` and `runs/release_1_1.rst`) unless it names another. Figures
marked estimated rest on the placement's wiring estimate; the rest come from the sign-off's own
extraction, which the flow now reproduces (`flow/rc.tcl`).

| Target (the specification's) | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup, `func` at slow (1.08 V, 125 C) with 5% OCV | slack >= 0 | met, +0.090 ns (monitor reset into `rd_bin_q`; -0.605 ns in release 1.0) | ff03929, release 1.1 run |
| Setup, `func` at typical and fast | slack >= 0 | met | ff03929, release 1.1 run |
| Hold, `func`, every corner | slack >= 0 | met, +0.078 ns at fast, +0.129 ns at slow (registers and memories); shift +0.018 ns at slow | ff03929, release 1.1 run |
| Both modes (`shift` at 40 ns), every corner | slack >= 0 | setup and hold met | ff03929, release 1.1 run |
| Lane window (pad spread, each lane, every corner) | +-0.6 ns less 50 ps | lane A met; lane B **-0.001 ns** setup at typical (`lane_b_d[0]`), met at slow and fast | ff03929, release 1.1 run, board table |
| Insertion delay from the pad (CORE_CLK, DCO, MON_CLK) | 3.5 ns | at most 3.26, 3.40, 2.54 ns at slow (estimated); sign-off's clocks check passes | ff03929, `make -C flow clock-report` in the release 1.1 run |
| Skew, CORE_CLK / others | 0.6 / 0.5 ns | 0.417 / 0.478 (DCO), 0.389 (MON_CLK), 0.263 (SCK) ns at slow (estimated) | ff03929, release 1.1 run |
| Slew and capacitance | Liberty limits | met | ff03929, release 1.1 run |
| Clock slew | 150 ps at typical | met | ff03929, release 1.1 run |
| Waveform address to DAC FIFO write | 15 cycles | 12 cycles, every sample | ff03929, `make units` |
| Trigger to light | equal shot to shot | 633 to 659 ns over 20 shots, first shot after each reset within the spread | 6f4bea1, chip bench `+test=resets,first_shot` |
| Sustained workload, `bench_drive_msps` | 100.0 | 100.0 | ff03929, release 1.1 run |
| Utilization (cells and macros over the core less the keep-out) | 52% +-0.5 routed | 52.07% routed | ff03929, release 1.1 run (`make -C checks utilization`) |
| Die | at most 4,691,556 um2 | 2,166 um square, 4,691,556 um2 | ff03929, release 1.1 run |
| Southwest keep-out, a fifth of the core width | empty | 340.20 um square, no cell and no Metal1 to Metal5 | ff03929, release 1.1 run |
| Signals Metal1 to Metal5, grid TopMetal1/2 and Metal5 over SRAMs | as stated | routing, grid and antenna checks pass | ff03929, release 1.1 run |
| Static IR drop per rail | 3% | VDD 0.06%, VSS 0.08% | ff03929, release 1.1 run |
| DRC, LVS | clean | no marker in any deck; LVS clean | ff03929, release 1.1 run |
| Cells, estimate about 32,000 | nearest with FIR_TAPS 6..12 | 36,798 logic cells at 6 taps (41,024 at 8), the planned size corrected in the specification | 508f793, `runs/fir_taps.rst` |
| Coverage, lines and branches | 90% | 98.2% and 98.2% | ff03929, release 1.1 run |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | ff03929, release 1.1 run |

## Closed and open

Closed in release 1.1 (`runs/fifth_pass.rst` has each cause and the figures before and after):
setup at slow (-0.605 ns in release 1.0) and the two slew pins, once the flow's extraction and
views were made the sign-off's (the platform's `setRC.tcl` had set the cut layers at a tenth of
the kit's resistance, the corners' capacitance scale was missing, and the cell Liberty was another
revision), with the ECO run twice and drivers on failing paths buffered; hold after the ECO; and
the lane window's hold side at slow and lane A's setup at typical, by the new lane trim stage,
which sizes the cells that load the lane registers from windows measured at every corner.
Release 1.0 closed the shift-mode hold, the clock slew on a long leaf, the capacitance misses,
the Metal2 density and the utilization band (`runs/fourth_pass.rst`).

Open, each in `signoff/pending` with its figure:

- The lane window on lane B, missed by 1 ps (setup at typical on `lane_b_d[0]`). The lane's room
  between the slow corner's hold side and the typical corner's setup side is a few picoseconds at
  most, and the trim's resized cells land 2 to 12 ps from its prediction once routed; the trim
  dropped both of its rounds for lane B. Five attempts are recorded (`runs/fourth_pass.rst`,
  `runs/fifth_pass.rst`).
- The LMS alignment uncertainty of one MON_CLK cycle (second review case 3, `doc/design_review.rst`).
- The first SPI frame after a chip reset needs 75 ns from `rst_n` with chip select high to its first
  SCK edge (specified in `doc/interface.rst`); the crossing proofs rest on properties that the unit
  benches check.
- The reset matrix in `doc/verification.rst` lists the cells that no test covers: no reset stepped
  over every cycle of a clock crossing, chip select from a random start, and pairs of CSR resets.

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
- `runs/`: the table of flow runs and a record of each run that decided something; `runs/fifth_pass.rst`
  has the closure of release 1.1 and `runs/release_1_1.rst` its run (`runs/fourth_pass.rst` and
  `runs/release.rst` those of release 1.0).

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

`make signoff` rebuilds every stage from a clean checkout to GDS, runs the project's own scripts
(clock insertion and skew on the trees, scan shift, four-state reset, the routed utilization band,
the latency check), then the whole `signoff run`, and last the board designer's lane table on the
routed database with the sign-off's own extraction (`build/flow/reports/pad_spread.rst`). It takes
about two hours and runs outside CI. `make signoff SIGNOFF_FLAGS=--record` also renews
`runs/signoff.csv`, which sign-off's record check compares later runs with. `make views` then
writes the hand-off views under `build/views`, and `make -C views docs VIEWS_RUN=...` the pinout
and data-sheet tables in `doc/`. `make layout-png` draws the picture above from the routed GDS
(`flow/chip_png.py`).
