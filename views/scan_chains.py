#!/usr/bin/env python3
# Scan chains of the hand-off netlist: ports, length, order, edges, clock domains and lockup latches
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "checks"))
from scan_chains import BUFFER, INVERTER, Netlist, latency  # noqa: E402

# The test clock muxes, by the functional clock that each one passes outside test mode
MUXES = {"u_dco_mux": "DCO", "u_mon_mux": "MON_CLK", "u_sck_mux": "SCK"}


def domain(netlist, net):
    """Functional clock of a clock net: the test mux that it comes through, else CORE_CLK."""
    for _ in range(256):
        if net == netlist.clock_root or net not in netlist.drivers:
            return "CORE_CLK"
        name, _ = netlist.drivers[net]
        for mux, clock in MUXES.items():
            if f".{mux}." in name:
                return clock
        master, pins = netlist.cells[name]
        if BUFFER.match(master) or INVERTER.match(master):
            net = pins["A"]
        elif "CLK" in pins:
            net = pins["CLK"]
        else:
            break
    sys.exit(f"scan_chains: clock net {net} leads to no clock pad")


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--chains", type=int, default=4)
parser.add_argument("--csv", required=True)
parser.add_argument("--summary", required=True)
args = parser.parse_args()

netlist = Netlist(args.netlist)
rows = []
lines = ["Scan chains of the routed chip, traced from scan_in to scan_out in the hand-off netlist.",
         "Shift with test_mode = 1 and scan_en = 1; core_clk clocks every domain. A chain's latency counts the",
         "core_clk cycles from a bit at scan_in to the same bit at scan_out, with scan_in driven 5 ns after",
         "a rising edge and scan_out strobed 5 ns before the next one.",
         "",
         "chain  scan_in      scan_out      flops  falling  lockup latches  inverting  latency (cycles)"]
latch_lines = []
for number in range(args.chains):
    elements, inverted = netlist.trace(number)
    flops = sum(1 for _, kind, _ in elements if kind == "flop")
    falling = sum(1 for _, kind, edge in elements if kind == "flop" and edge)
    latches = len(elements) - flops
    lines.append(f"{number:<6} scan_in[{number}]   scan_out[{number}]   {flops:>5}  {falling:>7}  {latches:>14}  "
                 f"{'yes' if inverted else 'no':>9}  {latency(elements):>16}")
    chain = []
    for position, (name, kind, edge) in enumerate(elements, 1):
        master, pins = netlist.cells[name]
        clock = domain(netlist, pins["CLK" if kind == "flop" else "GATE_N"])
        if kind == "flop":
            timing = "fall" if edge else "rise"
        else:
            timing = "open high" if edge else "open low"
        chain.append([number, position, kind, timing, clock, name, master])
    for index, row in enumerate(chain):
        if row[2] == "latch":
            before, after = chain[index - 1], chain[index + 1]
            latch_lines.append(f"  chain {number}, position {row[1]}: {row[5]} ({row[3]}), from {before[5]} ({before[4]}) "
                               f"to {after[5]} ({after[4]})")
    rows += chain

lines += ["", f"Lockup latches ({len(latch_lines)}), each between two clock trees:"] + latch_lines
lines += ["", "The order of every chain, element by element from scan_in, is in scan_chains.csv."]
with open(args.summary, "w") as handle:
    handle.write("\n".join(lines) + "\n")
with open(args.csv, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["chain", "position", "kind", "edge", "clock", "instance", "cell"])
    writer.writerows(rows)
print("\n".join(lines[5:5 + args.chains + 1]))
