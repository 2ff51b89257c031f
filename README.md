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

| Target (the specification's) | Limit | Measured | Commit, run |
|---|---|---|---|
| Core clock, setup at slow (1.08 V, 125 C) with 5% OCV, placed | 8.695 ns, WNS no worse than -0.43 ns at placement | WNS -0.016 ns, TNS -0.122 ns (ideal clocks) | 06d472d, `runs/place_fences.rst` |
| Setup, routed and extracted, `func` at slow | slack >= 0 | -1.955 ns, 68 endpoints (long nets near the monitor memory) | 6338339, `runs/second_pass.rst` |
| Hold, routed, `func` at slow and fast | slack >= 0 | -0.068 ns at slow, -0.027 ns at fast (3 endpoints) | 6338339, `runs/second_pass.rst` |
| Both modes (`shift` at 40 ns) | slack >= 0 | shift hold -3.24 ns, removal -2.52 ns, MISO setup -4.35 ns (tester budgets) | b598d88, `runs/first_pass.rst` |
| Insertion delay from the pad (CORE_CLK, DCO, MON_CLK) | 3.5 ns | 2.13, 1.87, 1.76 ns at slow (extracted) | b598d88, `make -C flow clock-report`, `runs/clock_tree.rst` |
| Skew, CORE_CLK / others | 0.6 / 0.5 ns | 0.36 / 0.33 (DCO), 0.25 (MON_CLK) ns at slow; sign-off's MON_CLK port skew 0.86 ns | b598d88, `runs/clock_tree.rst`, `runs/first_pass.rst` |
| Lane pad spread, each lane, slow and fast | +-0.6 ns | placement estimate -0.49 / +0.60 ns; on the tree -0.66 / +0.65 ns at slow (miss) | 06d472d `runs/pad_spread_place.rst`; b598d88 `runs/clock_tree.rst` |
| Waveform address to DAC FIFO write | 15 cycles | 12 cycles, every sample | e877449, `make units` (tests/datapath_tb.sv) |
| Sustained workload, `bench_drive_msps` | 100.0 | 100.0 | d51f75a, chip bench `+test=workload` |
| Utilization (cells and macros over the core less the keep-out) | 52% | 50.05% placed; 52.1% routed | a7ecf64 `runs/checks_first.rst`; 6338339 `runs/second_pass.rst` |
| Southwest keep-out, a fifth of the core width | empty | 332.64 um square, no cell (floorplan check) | 06d472d, `make -C flow check` |
| Signals Metal1 to Metal5, grid TopMetal1/2 and Metal5 over SRAMs | as stated | routing, grid and antenna checks pass | 6338339, `runs/second_pass.rst` |
| Static IR drop per rail | 3% | VDD 0.06%, VSS 0.08% | 6338339, `runs/second_pass.rst` |
| DRC, LVS | clean | LVS clean; DRC 19 density and 470 fill-spacing markers, no rule on drawn wiring or cells | 6338339, `runs/second_pass.rst` |
| Cells, estimate about 32,000 | nearest with FIR_TAPS 6..12 | 36,798 logic cells at 6 taps (41,024 at 8) | 508f793, `runs/fir_taps.rst` |
| Coverage, lines and branches | 90% | passes | c96a960, `make function` |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 | c96a960, `make function` |

The chip is **not signed off**: the second whole `signoff run` (6338339, build/signoff/full2, 25 minutes) passed 20
checks, LVS, routing, equivalence and mutants among them; grid, IR drop, antenna and gatesim met their bars and failed
only on pending rows that no longer matched, since removed. Every remaining miss stands in `signoff/pending` with its
figure and cause. The pad-spread and
utilization misses are the project's own scripts, listed there under keys without a colon. The figures at placement
rest on ideal clocks and are estimates; those marked routed come from sign-off's extracted parasitics.

Open: the lane window (about 5 ns of each pad's path is not shared with the lane clock pad, so 5% OCV alone exceeds
+-0.6 ns), the four-state reset check on the placed netlist of the second flow pass (unknown control outputs, a listed
miss that CI runs and reports), the routed setup and slew misses on long nets, the last hold endpoints, the density fill and its seams, the crossing table, the shift-mode
tester budgets, and the LMS
alignment uncertainty of one MON_CLK cycle (second review case 3, listed in `doc/design_review.rst`). RTL freeze has
not been declared.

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
and then the whole `signoff run`; it takes about an hour and runs outside CI. `make layout-png` redraws the picture
above from the placed database (`flow/layout_png.py`).
