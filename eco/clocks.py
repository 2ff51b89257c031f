"""Clock of a register: the cell that starts its tree, its edge and the clock gates on the way."""
import re

BUFFER = re.compile(r"sg13g2_(inv|buf|clkbuf|clkinv)_")


def netlist_clock(netlist, name):
    net = netlist.cells[name][1]["CLK"]
    falling = False
    gates = []
    while net in netlist.driver:
        cell, _ = netlist.driver[net]
        master, pins = netlist.cells[cell]
        if BUFFER.match(master):
            falling ^= master.startswith(("sg13g2_inv", "sg13g2_clkinv"))
            net = pins["A"]
        elif master.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
            gates.append(cell)
            net = pins["CLK"]
        else:
            return [cell, falling, gates]
    return [f"port:{net}", falling, gates]


def db_clock(inst):
    """The same for a register of the database, or None when its clock pin is open."""
    pin = inst.findITerm("CLK")
    if pin is None:
        return None
    net = pin.getNet()
    falling = False
    gates = []
    for _ in range(64):
        if net is None:
            return None
        driver = net.getFirstOutput()
        if driver is None:
            return [f"port:{net.getName()}", falling, gates]
        cell = driver.getInst()
        master = cell.getMaster().getName()
        if BUFFER.match(master):
            falling ^= master.startswith(("sg13g2_inv", "sg13g2_clkinv"))
            net = cell.findITerm("A").getNet()
        elif master.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
            gates.append(cell.getName().replace("\\", ""))
            net = cell.findITerm("CLK").getNet()
        else:
            return [cell.getName().replace("\\", ""), falling, gates]
    return None
