#!/usr/bin/env python3
# Scan chains of a gate-level netlist, traced from scan_in to scan_out, and their shift latency
import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "p2c"}
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
LATCH = re.compile(r"^sg13g2_dllrq")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")
AND_GATE = re.compile(r"^sg13g2_and2_")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?=,|$)", re.S)
OUTPUT_PORT = re.compile(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)\s*;", re.M)

# A spare flop stays out of the chains, held by the tie cells of its group
SPARE = "spare_"
SPARE_TIES = {"CLK": "sg13g2_tielo", "D": "sg13g2_tielo", "SCD": "sg13g2_tielo", "SCE": "sg13g2_tielo",
              "RESET_B": "sg13g2_tiehi"}
TIE_PINS = {"sg13g2_tielo": "L_LO", "sg13g2_tiehi": "L_HI"}


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    cells, drivers, loads = {}, {}, defaultdict(list)
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    ports = {net_name(name) for name in OUTPUT_PORT.findall(body)}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "inout"):
            continue
        name = net_name(name)
        connections = {}
        for pin, net in PIN.findall(pins):
            if net.strip().startswith("{") or not net.strip():
                continue
            net = net_name(net)
            connections[pin] = net
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
        cells[name] = (master, connections)
    return cells, drivers, loads, ports


class Netlist:
    def __init__(self, path):
        self.cells, self.drivers, self.loads, self.ports = read_netlist(path)
        self.clock_root = self.pad_net("u_pad_core_clk", "p2c")
        self.test_mode = self.pad_net("u_pad_test_mode", "p2c")
        self.scan_en = self.pad_net("u_pad_scan_en", "p2c")
        self.parity = {}

    def pad_net(self, pad, pin):
        if pad not in self.cells or pin not in self.cells[pad][1]:
            sys.exit(f"scan_chains: {pad}.{pin} is missing from the netlist")
        return self.cells[pad][1][pin]

    def buffered_source(self, net):
        """Follow buffers back to the net that really drives this one, with the inversions on the way."""
        inverted = False
        while net in self.drivers:
            name, _ = self.drivers[net]
            master, pins = self.cells[name]
            if BUFFER.match(master):
                net = pins["A"]
            elif INVERTER.match(master):
                net = pins["A"]
                inverted = not inverted
            else:
                break
        return net, inverted

    def clock_parity(self, net):
        """True when the net carries core_clk inverted in test mode."""
        if net in self.parity:
            return self.parity[net]
        path = []
        inverted = False
        while True:
            if net in self.parity:
                inverted ^= self.parity[net]
                break
            if net == self.clock_root:
                break
            path.append((net, inverted))
            if net not in self.drivers:
                sys.exit(f"scan_chains: clock net {net} has no driver and is not core_clk")
            name, _ = self.drivers[net]
            master, pins = self.cells[name]
            if BUFFER.match(master):
                net = pins["A"]
            elif INVERTER.match(master):
                net = pins["A"]
                inverted = not inverted
            elif master == "sg13g2_slgcp_1":
                net = pins["CLK"]
            elif master.startswith("sg13g2_mux2"):
                select, flipped = self.buffered_source(pins["S"])
                if select != self.test_mode or flipped:
                    sys.exit(f"scan_chains: clock mux {name} is not selected by test_mode")
                net = pins["A1"]
            else:
                sys.exit(f"scan_chains: clock net {net} is driven by {master} {name}, not from core_clk")
        for step, before in path:
            self.parity[step] = inverted ^ before
        return self.parity[path[0][0]] if path else inverted

    def chain_loads(self, net, inverted=False):
        """Scan inputs reached from a net through buffers and inverters."""
        found = []
        for name, pin in self.loads.get(net, []):
            master, pins = self.cells[name]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append((name, inverted))
            elif LATCH.match(master) and pin == "D":
                found.append((name, inverted))
            elif master.startswith("sg13g2_IOPadOut") and name.startswith("u_pad_scan_out_"):
                found.append((name, inverted))
            elif BUFFER.match(master) and "X" in pins:
                found += self.chain_loads(pins["X"], inverted)
            elif INVERTER.match(master) and "Y" in pins:
                found += self.chain_loads(pins["Y"], not inverted)
            elif AND_GATE.match(master) and pin in ("A", "B") and "X" in pins:
                # The gate before a scan_out pad, which holds the pad at 0 in func
                other = pins["B" if pin == "A" else "A"]
                if self.buffered_source(other) == (self.test_mode, False):
                    found += self.chain_loads(pins["X"], inverted)
        return found

    def trace(self, number):
        """Elements of one chain in order: (name, kind, clock inverted), and the chain's inversion."""
        net = self.pad_net(f"u_pad_scan_in_{number}", "p2c")
        elements = []
        seen = set()
        inverted = False
        while True:
            following = self.chain_loads(net)
            if len(following) != 1:
                names = ", ".join(name for name, _ in following) or "nothing"
                sys.exit(f"scan_chains: chain {number} forks or stops after "
                         f"{elements[-1][0] if elements else 'scan_in'}: {names}")
            name, flipped = following[0]
            inverted ^= flipped
            if name in seen:
                sys.exit(f"scan_chains: chain {number} loops at {name}")
            seen.add(name)
            master, pins = self.cells[name]
            if name.startswith("u_pad_scan_out_"):
                if name != f"u_pad_scan_out_{number}":
                    sys.exit(f"scan_chains: chain {number} ends at {name}")
                return elements, inverted
            if SCAN_FLOP.match(master):
                if "SCE" not in pins or self.buffered_source(pins["SCE"]) != (self.scan_en, False):
                    sys.exit(f"scan_chains: {name} does not take its scan enable from scan_en")
                elements.append((name, "flop", self.clock_parity(pins["CLK"])))
            else:
                elements.append((name, "latch", self.clock_parity(pins["GATE_N"])))
            net = pins["Q"]

    def spare_faults(self, name):
        """Why a spare flop outside the chains is not held idle (empty when it is)."""
        _, pins = self.cells[name]
        faults = []
        for pin, tie in SPARE_TIES.items():
            net = pins.get(pin)
            driver = self.drivers.get(net) if net else None
            if driver is None or self.cells[driver[0]][0] != tie or driver[1] != TIE_PINS[tie]:
                source = "open" if net is None else f"on {net}, " + (
                    f"driven by {self.cells[driver[0]][0]} {driver[0]}" if driver else "undriven")
                faults.append(f"{pin} is not tied by an {tie} ({source})")
        for pin in ("Q", "Q_N"):
            net = pins.get(pin)
            if net is None:
                continue
            loads = [f"{load}.{load_pin}" for load, load_pin in self.loads.get(net, [])]
            if net in self.ports:
                loads.append(f"port {net}")
            if loads:
                faults.append(f"{pin} drives {', '.join(loads[:3])}" + (" and more" if len(loads) > 3 else ""))
        return faults


def latency(elements):
    """Shift latency in cycles, with scan_in set 5 ns after a rising edge and
    scan_out read 5 ns before the next one (times in half cycles).

    A chain that starts on falling-edge flops returns its first bit one cycle
    earlier than its flop count, because the first of them captures half a cycle
    after scan_in changes.
    """
    ready = 0.25
    for _, kind, inverted in elements:
        if kind == "flop":
            # A flop on the inverted clock captures at a falling edge (odd half cycle).
            edge = 1 if inverted else 0
            capture = int(ready) + 1
            if capture % 2 != edge:
                capture += 1
            ready = float(capture)
        else:
            # The latch is open while its gate pin is low: the clock's low phase (odd
            # half cycles), or its high phase when the gate sees the inverted clock.
            low_phase = 0 if inverted else 1
            if int(ready) % 2 != low_phase:
                ready = float(int(ready) + 1)
    cycles = 0
    while 2 * cycles + 1.75 <= ready:
        cycles += 1
    return cycles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--order", help="file for the elements of every chain, in shift order")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    flops = {name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master)}
    stitched = set()
    plusargs = []
    order = []
    for number in range(args.chains):
        elements, inverted = netlist.trace(number)
        count = sum(1 for _, kind, _ in elements if kind == "flop")
        falling = sum(1 for _, kind, clock in elements if kind == "flop" and clock)
        latches = len(elements) - count
        cycles = latency(elements)
        stitched |= {name for name, kind, _ in elements if kind == "flop"}
        print(f"chain {number}: {count} flops ({falling} on the falling edge), {latches} lockup latches, "
              f"{'inverting, ' if inverted else ''}latency {cycles} cycles")
        order += [f"{number} {kind} {'fall' if clock else 'rise'} {name}" for name, kind, clock in elements]
        plusargs += [f"+latency{number}={cycles}", f"+invert{number}={int(inverted)}"]

    outside = sorted(flops - stitched)
    spares = [name for name in outside if name.startswith(SPARE)]
    missing = [name for name in outside if not name.startswith(SPARE)]
    failed = False
    for name in spares:
        for fault in netlist.spare_faults(name):
            print(f"scan_chains: spare flop {name} outside the chains: {fault}")
            failed = True
    if spares and not failed:
        print(f"spare flops: {len(spares)} outside the chains, each tied off with its outputs unloaded")
    if missing:
        print(f"scan_chains: {len(missing)} scan flops in no chain, first {missing[0]}")
        failed = True
    if failed:
        sys.exit(1)
    with open(args.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    if args.order:
        with open(args.order, "w") as handle:
            handle.write("\n".join(order) + "\n")


if __name__ == "__main__":
    main()
