# Dunstable-MDL

Dunstable-MDL is a modulator drive linearizer in IHP SG13G2. It plays stored 1,024-sample pulse
shapes on a trigger, turns each sample into the 12-bit DAC code that undoes the electro-optic
modulator's raised-sine transfer (table interpolation, tracked bias, pilot dither and a
predistortion FIR), and sends them over two SDR lanes to a 100 MS/s DAC. A photodiode monitor ADC
closes two loops: an I/Q lock-in bias tracker and a block-LMS engine that adapts the FIR. The core
runs at 115 MHz; DCO, MON_CLK and SCK are asynchronous. The chip is one flat level, `dunstable`,
with its pad ring, seven SRAM macros and about 37,000 logic cells.

![Placed layout](runs/layout.png)

Placed database (`make -C flow place`, drawn by `make layout-png`): pads in orange (signals) and grey (supplies), the SRAMs in
dark blue (four wave banks and the table in the north-west, monitor and drive capture in the south),
standard cells in light blue, the lane and ADC registers fenced at their pads in green, and the
south-west keep-out for the process monitor and temperature sensor in red.

## Targets and results

The flow figures come from `make signoff` in a clean clone: the databases from commit 5b0d21f, the fill and GDS
and the sign-off (`build/signoff/full`) from 4e37588, as `runs/third_pass.rst` tells. Figures before routing rest on
estimated wiring and are estimates; those marked routed come from sign-off's own extraction.

| Target (the specification's) | Limit | Measured | Commit, run |
|---|---|---|---|
| Setup, routed, `func` at slow (1.08 V, 125 C) with 5% OCV | slack >= 0 | -0.587 ns, 30 endpoints, TNS -3.80 ns (monitor FIFO read select and monitor memory read) | 4e37588, `runs/third_pass.rst` |
| Hold, routed, `func` at slow, typical and fast | slack >= 0 | met at every corner | 4e37588, `runs/third_pass.rst` |
| Both modes (`shift` at 40 ns) | slack >= 0 | shift setup, removal and outputs met; shift hold -0.405 ns at slow (7 functional crossings) | 4e37588, `runs/third_pass.rst` |
| Insertion delay from the pad (CORE_CLK, DCO, MON_CLK) | 3.5 ns | at most 3.30, 3.37, 2.44 ns at slow (estimated wiring) | 5b0d21f, `make -C flow clock-report`, `runs/third_pass.rst` |
| Skew, CORE_CLK / others | 0.6 / 0.5 ns | 0.495 / 0.260 (DCO), 0.292 (MON_CLK), 0.168 (SCK) ns at slow (estimated); sign-off's port skew met | 5b0d21f and 4e37588, `runs/third_pass.rst` |
| Lane pad spread, each lane, slow and fast | +-0.6 ns | on the tree -0.663 / +0.639 ns at slow (miss), within at fast; sign-off's lane window -0.694 / -0.801 ns at slow | 5b0d21f and 4e37588, `runs/third_pass.rst` |
| Waveform address to DAC FIFO write | 15 cycles | 12 cycles, every sample | e877449, `make units` (tests/datapath_tb.sv) |
| Sustained workload, `bench_drive_msps` | 100.0 | 100.0 | 4e37588, chip bench `+test=workload` in sign-off |
| Utilization (cells and macros over the core less the keep-out) | 52% | 49.70% placed; 54.40% routed (miss) | 4e37588, `runs/third_pass.rst` |
| Southwest keep-out, a fifth of the core width | empty | 332.64 um square, no cell (floorplan check) | 4e37588, `make -C flow check` |
| Signals Metal1 to Metal5, grid TopMetal1/2 and Metal5 over SRAMs | as stated | routing, grid and antenna checks pass | 4e37588, `runs/third_pass.rst` |
| Static IR drop per rail | 3% | VDD 0.06%, VSS 0.07% | 4e37588, `runs/third_pass.rst` |
| DRC, LVS | clean | LVS clean; DRC one marker, M2.j (Metal2 global density 31.78% against 35%) | 4e37588, `runs/third_pass.rst` |
| Cells, estimate about 32,000 | nearest with FIR_TAPS 6..12 | 36,798 logic cells at 6 taps (41,024 at 8) | 508f793, `runs/fir_taps.rst` |
| Coverage, lines and branches | 90% | passes | 4e37588, `runs/third_pass.rst` |
| Mutants | 26 of 30 and 14 of 20 | passes | 4e37588, `runs/third_pass.rst` |

The chip is **not signed off**: the third whole `signoff run` ended with 25 checks passed, LVS, crossings, equivalence, gatesim and mutants among them, and DRC, slack, clocks and record failed, the last two only on pending rows that no longer matched and are since removed. Every remaining miss stands in
`signoff/pending` with its figure and cause. The pad-spread and utilization misses are the project's own scripts,
listed there under keys without a colon.

The RTL is frozen at commit e877449 (declared in the specification's opening section). Changes since then are in
the flow, the constraints and the sign-off configuration, and a later RTL change needs its reason from a report, a
review or a failing test.

Open:

- The lane window. The lane clocks' locked setup uncertainty of 0.6 ns (3% of 20 ns) takes the whole early half of
  the +-0.6 ns pad window, and 5% OCV on about 4.5 ns of unshared pad path per side takes about 0.45 ns more. No
  placement or RTL change can close it with the kit's 30 mA pads. The requirement's window is a spread between pads,
  to which a clock's setup uncertainty does not apply, so the locked limit is taken to misstate it; the item stays
  pending. The project's own spread script, which leaves the uncertainty out, misses by about 60 ps at slow.
- Setup at slow on the monitor FIFO read select and the monitor memory's read, slew and capacitance on the same
  `sg13g2_buf_1` fanout trees, one clock pin at 180 ps at typical, and shift-mode hold on functional crossings.
- Utilization 54.40% routed: the hold buffers and repairs outgrew the 17% that the core was drawn for.
- Metal2 global density (M2.j) under 35%.
- The LMS alignment uncertainty of one MON_CLK cycle (second review case 3, `doc/design_review.rst`).
- The first SPI frame after a chip reset needs 75 ns from `rst_n` with chip select high to its first SCK edge
  (specified in `doc/interface.rst`); the crossing proofs rest on properties that the unit benches check.

Three mutants survive, each read and judged invisible at the pins: the LMS accumulators also load while the engine
is idle (only power changes, since arming clears them), the SPI write-seen flag without a reset (it differs only while
the register file is still held in reset), and port B of the monitor memory clocked on the other edge (its inputs hold
for the whole cycle and it never sees back-to-back reads).

## Documents

- `doc/plan.rst`: the specification, with its floorplan and clocking and the derived sizes and margins.
- `doc/interface.rst`: ports, registers, memory map, and what happens where requests meet.
- `doc/integration.rst`: notes for chip assembly and the board.
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them.
- `runs/`: the table of flow runs and a record of each run that decided something.

## Tools and tests

The project needs the installed OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, the IHP SG13G2 kit under `$PDK_ROOT`, and the machine's `signoff`
command, which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

The test command, which CI runs from `.ci/run`:

    make test

It runs the reference model's own tests and checks the generated cases (`make model`), the unit
benches including the latency check (`make units`), `signoff run signoff/dunstable.toml --only
lock,design,bench,mutants` on the RTL and the chip bench (`make function`), and the flow from
synthesis through detailed placement with its floorplan check, the pad-spread estimate and
`signoff run --early` on the placed database (`make flow-place`).

`make signoff` rebuilds every stage from a clean checkout to GDS, runs the project's own scripts (clock insertion and
skew, pad spread on the tree, scan shift, four-state reset, utilization on the routed database, the latency check)
and then the whole `signoff run`; it takes about an hour and a half and runs outside CI. `make signoff
SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`, which sign-off's record check compares later runs with. `make layout-png` redraws the picture
above from the placed database (`flow/layout_png.py`).
