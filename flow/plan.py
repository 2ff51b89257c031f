"""Floorplan and scan rules of Dunstable-MDL, shared by the flow stages and the check."""
import math
import os
import re

PAD_WIDTH = 80.0
PAD_DEPTH = 180.0
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48

MACROS = ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")
PAD_PREFIX = "sg13g2_IOPad"


def setting(name, kind=float):
    return kind(os.environ[name])


def snap(value, step, up=False):
    count = math.ceil(value / step - 1e-9) if up else math.floor(value / step + 1e-9)
    return round(count * step, 3)


# Pad sides
# Signal pads by port, supply pads by the side letter in their instance name.
PORT_SIDES = [
    (r"^(core_clk|rst_n|trigger|spi_\w+|test_mode|scan_en|scan_in|scan_out)$", "west"),
    (r"^(dco|lane_a_\w+)$", "east"),
    (r"^lane_b_\w+$", "north"),
    (r"^mon_\w+$", "south"),
]
SIDE_LETTERS = {"w": "west", "e": "east", "n": "north", "s": "south"}


def pad_key(inst_name):
    """u_pad_lane_a_d_3 -> ('lane_a_d', 3); u_iovdd_e1 -> ('iovdd', 'e', 1)."""
    supply = re.fullmatch(r"u_(vdd|vss|iovdd|iovss)_([wens])(\d+)", inst_name)
    if supply:
        return supply.group(1), supply.group(2), int(supply.group(3))
    signal = re.fullmatch(r"u_pad_(\w+?)(?:_(\d+))?", inst_name)
    if signal:
        return signal.group(1), None if signal.group(2) is None else int(signal.group(2))
    return None


def pad_side(inst_name):
    key = pad_key(inst_name)
    if key is None:
        raise ValueError(f"{inst_name}: not a pad name of the plan")
    if len(key) == 3:
        return SIDE_LETTERS[key[1]]
    for pattern, side in PORT_SIDES:
        if re.match(pattern, key[0]):
            return side
    raise ValueError(f"{inst_name}: port {key[0]} has no side in the plan")


def lane_sequence(lane, side_letter):
    """Thirteen lane pads, clock in the middle, an IO supply pair to about four outputs."""
    data = [f"u_pad_lane_{lane}_d_{bit}" for bit in range(12)]
    supply = [(f"u_iovdd_{side_letter}{k}", f"u_iovss_{side_letter}{k}") for k in range(3)]
    return (data[0:3] + list(supply[0]) + data[3:6] + [supply[1][0], f"u_pad_lane_{lane}_ck", supply[1][1]]
            + data[6:9] + list(supply[2]) + data[9:12])


def side_orders(pad_names):
    """Pads of each side in the order they stand: west and east from south to north,
    north and south from west to east."""
    names = set(pad_names)
    orders = {
        "west": (["u_pad_scan_out_%d" % k for k in range(3, -1, -1)] + ["u_pad_scan_in_%d" % k for k in range(3, -1, -1)]
                 + ["u_pad_scan_en", "u_pad_test_mode", "u_iovss_w0", "u_iovdd_w0", "u_pad_trigger", "u_pad_rst_n",
                    "u_pad_core_clk", "u_vss_w0", "u_vdd_w0", "u_pad_spi_miso", "u_pad_spi_mosi", "u_pad_spi_cs_n",
                    "u_pad_spi_sck"]),
        "east": ["u_vdd_e0", "u_vss_e0"] + lane_sequence("a", "e") + ["u_pad_dco"],
        "north": ["u_vdd_n0", "u_vss_n0"] + lane_sequence("b", "n"),
        "south": (["u_vdd_s0", "u_vss_s0", "u_iovdd_s0", "u_iovss_s0"] + ["u_pad_mon_d_%d" % k for k in range(6)]
                  + ["u_pad_mon_clk"] + ["u_pad_mon_d_%d" % k for k in range(6, 12)]),
    }
    placed = {name for order in orders.values() for name in order}
    missing = sorted(names - placed)
    extra = sorted(placed - names)
    if missing or extra:
        raise ValueError(f"pad list and plan differ: not in the plan {missing}, not in the netlist {extra}")
    for side, order in orders.items():
        for name in order:
            if pad_side(name) != side:
                raise ValueError(f"{name} is ordered on the {side} side but named for the {pad_side(name)} side")
    return orders


def die_side(orders, gap):
    """The fullest side sets the die: its pads with a filler gap between each two, and the corners."""
    most = max(len(order) for order in orders.values())
    return snap(2 * PAD_DEPTH + most * PAD_WIDTH + (most + 1) * gap, 1.0, up=True)


def keepout_box(core, ratio):
    """Southwest keep-out: a square a fifth of the core width on a side, in rows."""
    x0, y0, x1, y1 = core
    side = snap((x1 - x0) * ratio, ROW_HEIGHT, up=True)
    # Rounded to the nanometre, or a row starting on the top edge counts as inside.
    return tuple(round(value, 3) for value in (x0, y0, x0 + side, y0 + side))


def usable_area(core, ratio):
    x0, y0, x1, y1 = core
    k = keepout_box(core, ratio)
    return (x1 - x0) * (y1 - y0) - (k[2] - k[0]) * (k[3] - k[1])


def macro_targets(core, sizes, halo, strip, keepout):
    """Macro places by the plan's floorplan table: (x, y, orientation) in microns.
    Pins are on each macro's bottom edge: R0 faces them south, MX north."""
    x0, y0, x1, y1 = core
    sp_w, sp_h = sizes["RM_IHPSG13_1P_512x32_c2_bm_bist"]
    tp_w, tp_h = sizes["RM_IHPSG13_2P_512x32_c2_bm_bist"]
    channel = 2 * halo + 60.0
    top = y1 - strip - halo - sp_h
    lower = top - channel - sp_h
    column = sp_w + 2 * halo
    targets = {
        # Wave banks, two rows facing one channel along the west edge
        "u_wave0": (x0, top, "R0"),
        "u_wave1": (x0 + column, top, "R0"),
        "u_wave2": (x0, lower, "MX"),
        "u_wave3": (x0 + column, lower, "MX"),
        # Table at the channel's east end, pins towards the centre
        "u_lintab": (x0 + 2 * column, top, "R0"),
        # Monitor capture east of the keep-out, pins facing the south pads over the capture logic
        "u_moncap": (snap(keepout[2], SITE_WIDTH, up=True), y0 + strip + halo, "R0"),
        # Drive capture in the southeast, pins facing the LMS engine above it. It stands clear
        # of the south strip, which holds the ADC capture registers beside their pads.
        "u_drvcap": (x1 - strip - halo - sp_w, y0 + strip + halo, "MX"),
    }
    return {name: (snap(x, SITE_WIDTH), snap(y - y0, ROW_HEIGHT) + y0, orient) for name, (x, y, orient) in targets.items()}


def macro_owner(inst_name):
    """u_core.u_wave0.u_macro -> u_wave0"""
    parts = re.split(r"[./]", inst_name)
    return parts[-2] if len(parts) >= 2 and parts[-1] == "u_macro" else None


# Scan
FIRST_STAGE = re.compile(r"(^|[./])stage1_q(\$|_reg|\b)")


def clock_tree(inst):
    """The clock tree a register hangs on (the clock mux or pad that starts it) and whether
    it takes the falling edge (an odd number of inverters on the way)."""
    net = inst.findITerm("CLK").getNet()
    inverted = False
    for _ in range(64):
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return net.getName(), inverted
        cell = driver.getInst()
        master = cell.getMaster().getName()
        if re.match(r"sg13g2_(inv|buf|clkbuf|clkinv)_", master):
            inverted ^= master.startswith(("sg13g2_inv", "sg13g2_clkinv"))
            net = cell.findITerm("A").getNet()
        elif master.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
            net = cell.findITerm("CLK").getNet()
        else:
            return cell.getName(), inverted
    raise ValueError(f"no clock source found behind {inst.getName()}")
