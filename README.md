# Dunstable-MDL

Dunstable-MDL is a modulator drive linearizer in IHP SG13G2. It plays stored 1,024-sample pulse
shapes on a trigger, turns each sample into the 12-bit DAC code that undoes the electro-optic
modulator's raised-sine transfer (table interpolation, tracked bias, pilot dither and a
predistortion FIR), and sends them over two SDR lanes to a 100 MS/s DAC. A photodiode monitor ADC
closes two loops: an I/Q lock-in bias tracker and a block-LMS engine that adapts the FIR. The core
runs at 115 MHz; DCO, MON_CLK and SCK are asynchronous. The chip is one flat level, `dunstable`,
with its pad ring, seven SRAM macros and about 37,000 logic cells.

![Routed chip](runs/layout.png)

The routed chip of release 1.0, drawn from its GDS by `make layout-png`: Metal1 to Metal5 in blue,
red, green, ochre and violet, TopMetal1 in grey. The four wave banks and the table SRAM stand in the
northwest, the monitor and drive-capture memories in the south, and the southwest keep-out for the
process monitor and temperature sensor is the empty square that only the TopMetal grid crosses.

## Release 1.0

Release 1.0 is declared at commit ec867b8 for the RTL, the constraints and the flow; the commits
after it carry its records, the documents, the pending list and one change to `make signoff`
itself (its board-table step now holds the signed-off database instead of rebuilding a stage). `make signoff
SIGNOFF_FLAGS=--record` ran in a clean clone started at a4a1d0f. Two commits that changed only the
timing ECO stage (`flow/eco.tcl`, `flow/eco_antenna.tcl`) were pulled into the clone while its
detailed router was running, before the ECO stage started, so every stage of the database was
built from the files of ec867b8 (`runs/release.rst`). The RTL was frozen at commit e877449; the one
change since, f4bc97a, decodes the monitor FIFO's read select one-hot for the worst setup path of
the third pass, and the unit bench, the chip bench, coverage and mutants were run on it.

**The chip is not signed off.** The run ended in SIGNOFF FAIL with 25 checks passed, among them
LVS, equivalence, gate-level simulation, crossings, IR drop, antenna and routing. DRC (no marker in
any deck) and the clock checks failed only on pending rows with nothing left under them, which the
pending list of the commits after it drops (a rerun of the timing checks on the same database reads
the clocks as passing and the rest as open). Register hold is met at every corner in both modes.
What stays open is listed below and in `signoff/pending`, each with its best figure.

## Targets and results

Every figure comes from the release run (commit ec867b8, `build/signoff/full` of the clean clone,
recorded in `runs/signoff.csv` and `runs/release.rst`) unless it names another. Figures marked
estimated rest on the placement's wiring estimate; the rest come from the sign-off's own
extraction.

| Target (the specification's) | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup, `func` at slow (1.08 V, 125 C) with 5% OCV | slack >= 0 | **-0.605 ns**, 9 endpoints, TNS -1.153 ns (monitor FIFO hold and pop logic into `mon_first`, `mon_second`) | ec867b8, release run |
| Setup, `func` at typical and fast | slack >= 0 | met | ec867b8, release run |
| Hold, `func`, every corner | slack >= 0 | met | ec867b8, release run |
| Both modes (`shift` at 40 ns), every corner | slack >= 0 | setup and hold met | ec867b8, release run |
| Lane window (pad spread, each lane, slow and fast) | +-0.6 ns less 50 ps | **-0.004 ns** hold at slow (3 pads), **-0.006 ns** setup at typical (7 pads); fast met | ec867b8, release run, board table |
| Insertion delay from the pad (CORE_CLK, DCO, MON_CLK) | 3.5 ns | at most 3.17, 3.32, 2.47 ns at slow (estimated); sign-off's clocks check passes | ec867b8, `make -C flow clock-report` in the release run |
| Skew, CORE_CLK / others | 0.6 / 0.5 ns | 0.439 / 0.460 (DCO), 0.382 (MON_CLK), 0.247 (SCK) ns at slow (estimated) | ec867b8, release run |
| Slew and capacitance | Liberty limits | capacitance met; slew over on 2 pins (**0.905 ns** at an SRAM `A_REN` against 0.595, and 2 ps over on `scan_out[3]`'s pad input) | ec867b8, release run |
| Clock slew | 150 ps at typical | met | ec867b8, release run |
| Waveform address to DAC FIFO write | 15 cycles | 12 cycles, every sample | ec867b8, `make units` |
| Trigger to light | equal shot to shot | 633 to 659 ns over 20 shots, first shot after each reset within the spread | 6f4bea1, chip bench `+test=resets,first_shot` |
| Sustained workload, `bench_drive_msps` | 100.0 | 100.0 | ec867b8, release run |
| Utilization (cells and macros over the core less the keep-out) | 52% +-0.5 routed | 52.17% routed | ec867b8, release run (`make -C checks utilization`) |
| Die | at most 4,691,556 um2 | 2,166 um square, 4,691,556 um2 | ec867b8, release run |
| Southwest keep-out, a fifth of the core width | empty | 340.20 um square, no cell and no Metal1 to Metal5 | ec867b8, release run |
| Signals Metal1 to Metal5, grid TopMetal1/2 and Metal5 over SRAMs | as stated | routing, grid and antenna checks pass | ec867b8, release run |
| Static IR drop per rail | 3% | VDD 0.06%, VSS 0.08% | ec867b8, release run |
| DRC, LVS | clean | no marker in any deck (Metal2 global density 37.85%); LVS clean | ec867b8, release run |
| Cells, estimate about 32,000 | nearest with FIR_TAPS 6..12 | 36,798 logic cells at 6 taps (41,024 at 8), the planned size corrected in the specification | 508f793, `runs/fir_taps.rst` |
| Coverage, lines and branches | 90% | 98.2% and 98.2% | 6f4bea1, `signoff --only coverage` |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | ec867b8, release run |

## Closed and open

Closed in this release (`runs/fourth_pass.rst` has each cause and the figures before and after):
the shift-mode hold on functional crossings (a shift-mode hold pass after the tree), the clock slew
on a long leaf (registers left on trunk nets get a leaf buffer), the capacitance misses and most of
the slew misses (no `sg13g2_buf_1` in repair, the FIFO read select decoded one-hot, long routed nets
and memory outputs buffered in the ECO), the Metal2 density (31.78% to 37.85% of the die), the utilization (1,922 hold
buffers down to 694, the core drawn for the measured growth and held to 52% +-0.5), and the lane
window from -0.694 / -0.801 ns to within 6 ps (the lane clock's fall traced through its toggle
register only, then the taps and the clock's launch rebalanced).

Open, each in `signoff/pending` with its figure:

- Setup at slow, -0.605 ns on 9 endpoints: the monitor reset and FIFO hold and pop logic drive long
  routed nets through weak gates into `mon_first` and `mon_second`. The flow's own extraction reads
  the path at -0.05 ns, so the ECO's slew bound did not reach it. A trial ECO with a tighter bound met
  setup at sign-off but broke hold at the SRAM address pins by 0.107 ns.
- Slew on an SRAM read enable (0.905 ns against 0.595 at slow) and 2 ps over on `scan_out[3]`'s pad
  input.
- The lane window, missed by 4 ps (hold at slow) and 6 ps (setup at typical). 5% OCV on the
  unshared pad paths takes 0.9 ns of the 1.1 ns window, and the clock tap's cell moves the clock in
  steps of 30 to 40 ps.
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
- `runs/`: the table of flow runs and a record of each run that decided something; `runs/fourth_pass.rst`
  has the closure of this release class by class and `runs/release.rst` the release run.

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
about an hour and a half and runs outside CI. `make signoff SIGNOFF_FLAGS=--record` also renews
`runs/signoff.csv`, which sign-off's record check compares later runs with. `make views` then
writes the hand-off views under `build/views`, and `make -C views docs VIEWS_RUN=...` the pinout
and data-sheet tables in `doc/`. `make layout-png` draws the picture above from the routed GDS
(`flow/chip_png.py`).
