"""Gate-level netlists from Yosys and the logic of their cells, for comparing cones."""
import hashlib
import re
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
AUTO_NAME = re.compile(r"^_\d+_$")
WIDTH = 256
MASK = (1 << WIDTH) - 1


def plain(name):
    """Netlist identifier without its escape: '\\u_core.x[3] ' -> 'u_core.x[3]'."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def db_name(name):
    """OpenDB keeps the brackets of a flattened name escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def read_liberty(path):
    """Cell -> (input pins, {output pin: function as a Python expression})."""
    cells = {}
    cell = None
    pin = None
    direction = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                cells[cell] = ([], {})
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                direction = None
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
            if match and pin:
                direction = match.group(1)
                if direction == "input":
                    cells[cell][0].append(pin)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin and direction == "output":
                text = match.group(1)
                if "IQ" in text:
                    continue
                expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                if expression.strip() == "1":
                    expression = "-1"
                cells[cell][1][pin] = expression
    return cells


def leaf_word(key):
    """A fixed random word for a leaf, the same in every netlist."""
    return int.from_bytes(hashlib.sha256(key.encode()).digest(), "big") & MASK


class Netlist:
    def __init__(self, path, liberty):
        self.liberty = liberty
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");", text.index("module ")) + 2:]
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            name = plain(name)
            connections = {}
            for pin, text in PIN.findall(pins):
                for pin_bit, net in self.bits(pin, text):
                    connections[pin_bit] = net
                    if self.is_output(master, pin_bit):
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))
            self.cells[name] = (master, connections)
        self.values = {}
        self.supports = {}

    @staticmethod
    def bits(pin, text):
        """A macro's bus pin comes as a concatenation, most significant bit first."""
        text = text.strip()
        if text.startswith("{"):
            items = [plain(item) for item in text.strip("{} ").split(",")]
            return [(f"{pin}[{len(items) - 1 - index}]", net) for index, net in enumerate(items) if net]
        net = plain(text)
        return [(pin, net)] if net else []

    def is_output(self, master, pin):
        if master in self.liberty:
            return pin in self.liberty[master][1] or pin in ("Q", "Q_N", "GCLK")
        return pin in ("p2c", "Q", "Q_N", "X", "Y", "L_HI", "L_LO") or "_DOUT" in pin

    def boundary(self, name):
        """Cells whose name the layout keeps: registers, pads, macros and the hand-placed cells."""
        return not AUTO_NAME.match(name)

    def gate(self, net):
        """The generated gate that drives a net, or None at a leaf."""
        if net not in self.driver:
            return None
        name, pin = self.driver[net]
        if self.boundary(name):
            return None
        return name

    def leaf_key(self, net):
        if net not in self.driver:
            return f"port:{net}"
        name, pin = self.driver[net]
        return f"{name}/{pin}"

    def constant(self, net):
        name = self.gate(net)
        if name is None:
            return None
        master, _ = self.cells[name]
        function = self.liberty.get(master, ([], {}))[1]
        pin = self.driver[net][1]
        if function.get(pin) in ("0", "-1"):
            return int(function[pin]) & MASK
        return None

    def evaluate(self, net):
        """Signature of a net: its logic on random leaf words, and the leaves it reads."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            name = self.gate(current)
            if name is None:
                key = self.leaf_key(current)
                self.values[current] = leaf_word(key)
                self.supports[current] = frozenset([key])
                stack.pop()
                continue
            master, pins = self.cells[name]
            inputs, functions = self.liberty[master]
            pending = [pins[pin] for pin in inputs if pin in pins and pins[pin] not in self.values]
            if pending:
                stack.extend(pending)
                continue
            scope = {pin: self.values[pins[pin]] for pin in inputs if pin in pins}
            value = eval(functions[self.driver[current][1]], {}, scope) & MASK
            self.values[current] = value
            support = frozenset()
            for pin in inputs:
                if pin in pins:
                    support |= self.supports[pins[pin]]
            self.supports[current] = support
            stack.pop()
        return self.values[net], self.supports[net]

    def value_with(self, net, changed_leaves):
        """The net's value with other random words on some leaves."""
        if not changed_leaves:
            return self.evaluate(net)[0]
        values = {}
        for name in self.cone(net):
            master, pins = self.cells[name]
            inputs, functions = self.liberty[master]
            scope = {}
            for pin in inputs:
                if pin not in pins:
                    continue
                source = pins[pin]
                if source in values:
                    scope[pin] = values[source]
                elif self.gate(source) is None and self.leaf_key(source) in changed_leaves:
                    scope[pin] = leaf_word("again:" + self.leaf_key(source))
                else:
                    scope[pin] = self.evaluate(source)[0]
            for pin, function in functions.items():
                if pin in pins:
                    values[pins[pin]] = eval(function, {}, scope) & MASK
        if net in values:
            return values[net]
        if self.leaf_key(net) in changed_leaves:
            return leaf_word("again:" + self.leaf_key(net))
        return self.evaluate(net)[0]

    def depends(self, net, leaves):
        """Leaves of the structural support that the net's logic really reads."""
        base = self.evaluate(net)[0]
        return {leaf for leaf in leaves if self.value_with(net, {leaf}) != base}

    def cone(self, net):
        """Generated gates in the fan-in of a net, leaves first."""
        order = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, done = stack.pop()
            name = self.gate(current)
            if name is None:
                continue
            if done:
                if name not in seen:
                    seen.add(name)
                    order.append(name)
                continue
            if name in seen:
                continue
            stack.append((current, True))
            master, pins = self.cells[name]
            for pin in self.liberty[master][0]:
                if pin in pins and self.gate(pins[pin]) not in seen:
                    stack.append((pins[pin], False))
        return order

    def endpoints(self):
        """Input pins of the kept cells, each with its net: (cell, pin, net)."""
        for name, (master, pins) in self.cells.items():
            if not self.boundary(name):
                continue
            for pin, net in pins.items():
                if not self.is_output(master, pin):
                    yield name, pin, net
