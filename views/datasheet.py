#!/usr/bin/env python3
# Data sheet tables from the figures of views/datasheet.tcl at the slow and the fast corner
import argparse
import os
import sys

CORNERS = ("slow", "fast")
PARTS = ("lanes", "func", "shift")

# Limits of the parts around the chip, from Dunstable-MDL ports and registers
DAC_SETUP = 3.0
DAC_HOLD = 1.5
LANE_SPREAD = 0.6
ADC_WINDOW = 2.5
HOST_MISO_DELAY = 10.0
TESTER_INPUT = (5.0, 10.0)
TESTER_STROBE = 5.0
TRIGGER_PULSE = 20.0
# A clock pulse must stay this wide at every register. The kit's flops ask at most 0.85 ns
# at the slow corner for clock slews up to 0.52 ns, the SRAMs 0.4 ns.
PULSE_MIN = 1.0

parser = argparse.ArgumentParser()
parser.add_argument("figures")
parser.add_argument("output")
args = parser.parse_args()

values = {corner: {} for corner in CORNERS}
where = {corner: {} for corner in CORNERS}
for corner in CORNERS:
    for part in PARTS:
        path = os.path.join(args.figures, f"{part}_{corner}.txt")
        if not os.path.exists(path):
            sys.exit(f"datasheet: {path} is missing")
        with open(path) as handle:
            for line in handle:
                name, value, *rest = line.split()
                values[corner][name] = float(value)
                where[corner][name] = " ".join(rest)


def get(corner, name):
    if name not in values[corner]:
        sys.exit(f"datasheet: figure {name} is missing at {corner}")
    return values[corner][name]


def both(function):
    return {corner: function(corner) for corner in CORNERS}


def text(value, digits=2):
    return "--" if value is None else f"{value:.{digits}f}"


def pair(figure, digits=2):
    return " / ".join(text(figure[corner], digits) for corner in CORNERS)


# Clocks
# A half-cycle path loses its slack as the phase that it crosses shortens, and a full-cycle
# path as the period does. Each pad phase must also leave PULSE_MIN at the registers after
# the tree has shortened it.
def clock_limits(corner, clock):
    period = get(corner, f"{clock}_period")
    half = period / 2
    full = [values[corner].get(f"{clock}_setup_{edge}_{edge}") for edge in ("rise", "fall")]
    full = [slack for slack in full if slack is not None]
    rise_fall = values[corner].get(f"{clock}_setup_rise_fall")
    fall_rise = values[corner].get(f"{clock}_setup_fall_rise")
    needed = [period - slack for slack in full]
    needed += [period - 2 * slack for slack in (rise_fall, fall_rise) if slack is not None]
    high = [half - (get(corner, f"{clock}_pulse_high") - PULSE_MIN)]
    low = [half - (get(corner, f"{clock}_pulse_low") - PULSE_MIN)]
    if rise_fall is not None:
        high.append(half - rise_fall)
    if fall_rise is not None:
        low.append(half - fall_rise)
    # The DAC takes each sample in the lane clock's low phase, which follows the DCO's
    # high phase, and holds it through the next high phase.
    if clock == "DCO":
        for lane in "ab":
            high.append(half - (get(corner, f"lane_{lane}_dac_setup") - DAC_SETUP))
            low.append(half - (get(corner, f"lane_{lane}_dac_hold") - DAC_HOLD))
    return {"period": period, "needed": max(needed) if needed else None,
            "duty_min": 100 * max(high) / period, "duty_max": 100 * (1 - max(low) / period)}


limits = {clock: both(lambda corner, clock=clock: clock_limits(corner, clock))
          for clock in ("CORE_CLK", "DCO", "MON_CLK", "SCK")}

rows = {}

lane_rows = [("t\\ :sub:`CK`", "lane clock period", both(lambda c: get(c, "dco_period")),
              both(lambda c: get(c, "dco_period")), "ns", "the DCO period")]
for lane in "ab":
    name = lane.upper()
    lane_rows += [
        (f"t\\ :sub:`CKH,{name}`", f"lane {name} clock high time", both(lambda c: get(c, f"lane_{lane}_high_min")),
         both(lambda c: get(c, f"lane_{lane}_high_max")), "ns", "DCO at 50% duty cycle"),
        (f"t\\ :sub:`CKL,{name}`", f"lane {name} clock low time", both(lambda c: get(c, f"lane_{lane}_low_min")),
         both(lambda c: get(c, f"lane_{lane}_low_max")), "ns", "DCO at 50% duty cycle"),
        (f"t\\ :sub:`SK,{name}`", f"lane {name} data edge after the clock's falling edge",
         both(lambda c: get(c, f"lane_{lane}_skew_min")), both(lambda c: get(c, f"lane_{lane}_skew_max")), "ns",
         f"every bit, both edges; specified within +-{LANE_SPREAD} ns"),
        (f"t\\ :sub:`SU,{name}`", f"lane {name} setup seen by the DAC", both(lambda c: get(c, f"lane_{lane}_dac_setup")),
         None, "ns", f"DAC needs {DAC_SETUP} ns: margin "
         + pair(both(lambda c: get(c, f"lane_{lane}_dac_setup") - DAC_SETUP)) + " ns"),
        (f"t\\ :sub:`H,{name}`", f"lane {name} hold seen by the DAC", both(lambda c: get(c, f"lane_{lane}_dac_hold")),
         None, "ns", f"DAC needs {DAC_HOLD} ns: margin "
         + pair(both(lambda c: get(c, f"lane_{lane}_dac_hold") - DAC_HOLD)) + " ns"),
    ]
rows["DAC lanes"] = lane_rows

mon_setup = both(lambda c: max(get(c, "mon_setup_rise"), get(c, "mon_setup_fall")))
mon_hold = both(lambda c: max(get(c, "mon_hold_rise"), get(c, "mon_hold_fall")))
rows["Monitor ADC"] = [
    ("t\\ :sub:`MSU`", "``mon_d`` stable before each ``mon_clk`` edge", None, mon_setup, "ns",
     f"needed by the chip (negative: may still change after the edge); margin "
     + pair(both(lambda c: ADC_WINDOW - mon_setup[c])) + f" ns against the ADC's {ADC_WINDOW} ns"),
    ("t\\ :sub:`MH`", "``mon_d`` stable after each ``mon_clk`` edge", None, mon_hold, "ns",
     "needed by the chip; margin " + pair(both(lambda c: ADC_WINDOW - mon_hold[c]))
     + f" ns against the ADC's {ADC_WINDOW} ns"),
]

sck = limits["SCK"]
rows["SPI, mode 0"] = [
    ("t\\ :sub:`SCK`", "``spi_sck`` period", both(lambda c: sck[c]["period"]), None, "ns", "up to 20 MHz"),
    ("t\\ :sub:`MOSU`", "``spi_mosi`` setup to ``spi_sck`` rising", None, both(lambda c: get(c, "spi_mosi_setup")),
     "ns", "needed by the chip"),
    ("t\\ :sub:`MOH`", "``spi_mosi`` hold after ``spi_sck`` rising", None, both(lambda c: get(c, "spi_mosi_hold")),
     "ns", "needed by the chip"),
    ("t\\ :sub:`CSSU`", "``spi_cs_n`` setup to ``spi_sck`` rising", None, both(lambda c: get(c, "spi_cs_n_setup")),
     "ns", "needed by the chip, with the recovery of the clear"),
    ("t\\ :sub:`CSH`", "``spi_cs_n`` hold after ``spi_sck`` rising", None, both(lambda c: get(c, "spi_cs_n_hold")),
     "ns", "needed by the chip, with the removal of the clear"),
    ("t\\ :sub:`MISO`", "``spi_miso`` valid after ``spi_sck`` falling", both(lambda c: get(c, "spi_miso_min")),
     both(lambda c: get(c, "spi_miso_max")), "ns",
     f"10 pF; a host with {HOST_MISO_DELAY:.0f} ns of input delay at 20 MHz and 50% duty cycle leaves "
     + pair(both(lambda c: sck[c]["period"] / 2 - HOST_MISO_DELAY - get(c, "spi_miso_max"))) + " ns"),
    ("t\\ :sub:`CSHI`", "``spi_cs_n`` high between frames", both(lambda c: 50.0), None, "ns", "specification"),
    ("t\\ :sub:`RSCK`", "``rst_n`` rising to the first ``spi_sck`` rising edge", both(lambda c: 75.0), None, "ns",
     "specification: first frame after a chip reset, ``spi_cs_n`` high for the first 50 ns"),
]

clock_rows = []
for clock, port, name in (("CORE_CLK", "core_clk", "CORE"), ("DCO", "dco", "DCO"), ("MON_CLK", "mon_clk", "MON")):
    figure = limits[clock]
    needed = both(lambda c: figure[c]["needed"])
    note = "constraint " + text(figure["slow"]["period"], 3) + " ns; register paths met down to " + pair(needed) + " ns"
    clock_rows += [
        (f"t\\ :sub:`{name}`", f"``{port}`` period", both(lambda c: max(figure[c]["period"], figure[c]["needed"] or 0.0)),
         None, "ns", note),
        (f"D\\ :sub:`{name}`", f"``{port}`` duty cycle", both(lambda c: figure[c]["duty_min"]),
         both(lambda c: figure[c]["duty_max"]), "%",
         "half-cycle paths and pulse width at the registers" + (", DAC setup and hold" if clock == "DCO" else "")),
    ]
rows["Clocks"] = clock_rows

trigger_need = both(lambda c: get(c, "CORE_CLK_period") + get(c, "trigger_setup") + get(c, "trigger_hold"))
rows["Trigger and resets"] = [
    ("t\\ :sub:`TRH`", "``trigger`` high", both(lambda c: max(TRIGGER_PULSE, trigger_need[c])), None, "ns",
     "specification; the synchronizer needs " + pair(trigger_need) + " ns"),
    ("t\\ :sub:`TRL`", "``trigger`` low between pulses", both(lambda c: max(TRIGGER_PULSE, trigger_need[c])), None,
     "ns", "as the high time"),
    ("t\\ :sub:`RST`", "``rst_n`` low", both(lambda c: 100.0), None, "ns",
     "specification: with ``dco`` and ``mon_clk`` running"),
    ("t\\ :sub:`CSR`", "RESET[0], RESET[1], RESET[2] held", both(lambda c: 3.2), None, "us",
     "specification: one SPI frame from the write that sets the bit to the one that clears it, at 20 MHz"),
]

shift_period = both(lambda c: get(c, "shift_period"))
rows["Scan shift"] = [
    ("t\\ :sub:`SHIFT`", "``core_clk`` period in ``shift``", shift_period, None, "ns", "25 MHz"),
    ("t\\ :sub:`SI`", "``scan_in`` change after ``core_clk`` rising",
     both(lambda c: TESTER_INPUT[0] - get(c, "scan_in_hold_slack")),
     both(lambda c: TESTER_INPUT[1] + get(c, "scan_in_setup_slack")), "ns",
     f"tester drives {TESTER_INPUT[0]:.0f} to {TESTER_INPUT[1]:.0f} ns after the edge"),
    ("t\\ :sub:`SO`", "``scan_out`` valid after ``core_clk`` rising", both(lambda c: get(c, "scan_out_min")),
     both(lambda c: get(c, "scan_out_max")), "ns",
     f"10 pF; tester strobes {TESTER_STROBE:.0f} ns before the next edge, margin "
     + pair(both(lambda c: shift_period[c] - TESTER_STROBE - get(c, "scan_out_max"))) + " ns"),
]

# The document
root = os.environ.get("ROOT", "")
database = os.environ.get("VIEWS_DB", "")
shown = os.path.relpath(database, root) if root and database.startswith(root + "/") else database
run = os.environ.get("VIEWS_RUN", "")
source = f"{shown} ({run})" if run else shown
lines = [f".. Generated by views/datasheet.py (make -C views docs) from {source}. Do not edit.", "",
         f"These figures were measured by ``views/datasheet.tcl`` on ``{shown}``"
         + (f" ({run})" if run else "") + ",",
         "on wiring extracted by OpenROAD at each corner and with the 5% derates of the constraints.",
         "Slow is 1.08 V and 125 C (pads at 3.0 V), fast 1.32 V and -40 C (pads at 3.6 V). Times are at",
         "the pads, over every bit and both edges. Rows marked specification restate *Dunstable-MDL",
         "specification* and are not measured.", ""]
for title, table in rows.items():
    lines += [title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1",
              "   :widths: 12 30 8 8 8 8 6 40", ""]
    header = ["Symbol", "Parameter", "Slow min", "Slow max", "Fast min", "Fast max", "Unit", "Condition"]
    table_cells = [header]
    for symbol, parameter, low, high, unit, condition in table:
        digits = 1 if unit == "%" else 2
        cells = [symbol, parameter]
        for corner in CORNERS:
            cells += [text(low[corner] if low else None, digits), text(high[corner] if high else None, digits)]
        table_cells.append(cells + [unit, condition])
    for cells in table_cells:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    lines.append("")
with open(args.output, "w") as handle:
    handle.write("\n".join(lines))
print(f"datasheet: {args.output} written from {source}")
