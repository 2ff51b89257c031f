#!/usr/bin/env python3
"""Lane trim: choose the sizes of the cells around the lane registers, from measured windows.

The lane window is the spread of each lane's data pads against its clock pad, +-0.55 ns after
the lanes' 50 ps uncertainty, at every corner (the sign-off's output_setup and output_hold in
func). The lanes' spread under 5% OCV takes nearly all of it, and the cells of the clock taps
move a lane's centre in steps of 30 to 40 ps (runs/fourth_pass.rst). Three kinds of knob move it
in finer steps (fifth pass, runs/fifth_pass.rst):

  data   a cell on a data register's output that is not on its way to the pad (the port fence's
         scan buffer): a larger one loads the register and delays that bit by 2 to 40 ps;
  clock  the same on the lane clock's toggle register (scan buffer, next-state gates), which
         delays the clock pad, and the toggle register's clock tap, whose delay scales with
         the corner unlike the loads';
  tap    a data register pair's clock tap, which moves both bits and, through the trunk's
         load, the lane's other bits a little. Its input sits on the lane's trunk, which is
         routed again with it: one trial lane fell 12 ps from its prediction (fifth pass).

flow/lane_trim_measure.tcl measures each lane data port's setup and hold slack at one corner
with a set of cells resized. This script plans the measurements (every data knob at one size
rank together, since each loads only its own bit; every clock and tap knob on its own), then
takes each change as adding its measured shift to the base and chooses, for each lane, the
sizes that give the largest smallest slack over the lane's ports, both sides and all corners:
every combination of the clock knobs, for each the best tap and data sizes of each tap's ports,
then single-knob moves on the full model (the taps' shifts of other bits included) while they
gain. A round trims one lane; the routed result is measured again (verify) and the next round
starts from it, unless that lane's worst slack fell or the other lane's did, in which case the
round's database is dropped; that lane's next round then leaves the data taps alone, and after
a second drop the lane is trimmed no further.

    lane_trim.py plan KNOBS DIR          writes DIR/<variant>.changes and DIR/variants.txt
    lane_trim.py choose KNOBS DIR OUT [LANES [KINDS]]
                                         reads DIR/<variant>_<corner>.txt, writes OUT (changes)
                                         and OUT.rpt (the choice and the predicted slack) for the
                                         lanes named (a, b or ab; all unless given), with the knob
                                         kinds named (data,clock,tap unless given)
    lane_trim.py verify DIR OUT [NAME]   reads DIR/NAME_<corner>.txt (NAME after unless given) and
                                         appends it to OUT.rpt, with a note where a lane fell 2 ps
                                         under its prediction
    lane_trim.py worst DIR NAME [LANES]  the worst slack of DIR/NAME_<corner>.txt over the lanes
"""
import itertools
import os
import sys

CORNERS = ("slow", "typ", "fast")
# A lane is changed only where the choice gains at least this much over the base (ns).
GAIN_NS = 0.001
# The measured result may fall this far under the prediction before verify notes it (ns).
VERIFY_NS = 0.002
# Slack is compared to this resolution (ns), so that a change must gain 0.1 ps to count.
RESOLUTION = 4
# A chosen change is taken back where the lane's worst slack loses less than this without it (ns).
PRUNE_NS = 0.0003


def read_knobs(path):
    """Knobs by name: lane, kind, master, sizes and the ports that list them."""
    knobs = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) < 7:
                sys.exit(f"lane_trim: short knob line in {path}: {line.strip()}")
            lane, kind, port, _register, name, master = words[:6]
            sizes = words[6:]
            if kind not in ("data", "clock", "tap") or master not in sizes:
                sys.exit(f"lane_trim: unusable knob line in {path}: {line.strip()}")
            # A clock tap moves its registers by 10 to 50 ps a size, and a small one on a long
            # pair wire would slow the clock's edges: taps step one size either way a round.
            if "_spine_tap_" in name:
                index = sizes.index(master)
                sizes = sizes[max(0, index - 1):index + 2]
            knob = knobs.setdefault(name, dict(name=name, lane=lane, kind=kind, master=master,
                                               sizes=sizes, ports=set()))
            knob["ports"].add(port)
    kinds = {k["kind"] for k in knobs.values()}
    if "clock" not in kinds or "data" not in kinds:
        sys.exit(f"lane_trim: {path} lacks clock or data knobs")
    return knobs


def single_slots(knobs):
    """Clock and tap knobs of each lane in a fixed order; slot i of both lanes is measured together."""
    slots = {}
    for knob in sorted(knobs.values(), key=lambda k: (k["kind"], k["name"])):
        if knob["kind"] in ("clock", "tap"):
            slots.setdefault(knob["lane"], []).append(knob)
    return slots


def variants(knobs):
    """Each variant: name -> list of (knob, master)."""
    result = {"base": []}
    data = [k for k in knobs.values() if k["kind"] == "data"]
    for rank in range(max(len(k["sizes"]) for k in data)):
        changes = [(k, k["sizes"][rank]) for k in data if rank < len(k["sizes"]) and k["sizes"][rank] != k["master"]]
        if changes:
            result[f"data_{rank}"] = changes
    slots = single_slots(knobs)
    for slot in range(max(len(v) for v in slots.values())):
        for rank in range(max(len(k["sizes"]) for v in slots.values() for k in v)):
            changes = []
            for lane_knobs in slots.values():
                if slot < len(lane_knobs):
                    knob = lane_knobs[slot]
                    if rank < len(knob["sizes"]) and knob["sizes"][rank] != knob["master"]:
                        changes.append((knob, knob["sizes"][rank]))
            if changes:
                result[f"single_{slot}_{rank}"] = changes
    return result


def write_changes(path, changes):
    with open(path, "w") as handle:
        for knob, master in changes:
            handle.write(f"{{{knob['name']}}} {master}\n")


def read_rows(path):
    if not os.path.exists(path):
        sys.exit(f"lane_trim: no measurement {path}")
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 3:
                sys.exit(f"lane_trim: unparsed line in {path}: {line.strip()}")
            rows[words[0]] = (float(words[1]), float(words[2]))
    if len(rows) != 24:
        sys.exit(f"lane_trim: {path} has {len(rows)} ports, not 24")
    return rows


def plan(knobs_path, folder):
    knobs = read_knobs(knobs_path)
    os.makedirs(folder, exist_ok=True)
    names = []
    for name, changes in variants(knobs).items():
        write_changes(os.path.join(folder, f"{name}.changes"), changes)
        names.append(name)
    with open(os.path.join(folder, "variants.txt"), "w") as handle:
        handle.write("\n".join(names) + "\n")
    print(f"lane_trim: {len(names)} variants of {len(knobs)} knobs, {len(names) * len(CORNERS)} sessions")


class Model:
    """Base slack and the measured shift of every (knob, master) on every port of its lane."""

    def __init__(self, knobs, folder):
        self.knobs = knobs
        plan_ = variants(knobs)
        measured = {(name, corner): read_rows(os.path.join(folder, f"{name}_{corner}.txt"))
                    for name in plan_ for corner in CORNERS}
        self.base = {corner: measured[("base", corner)] for corner in CORNERS}
        self.shift = {}
        for name, changes in plan_.items():
            for knob, master in changes:
                if knob["kind"] == "data":
                    ports = knob["ports"]
                else:
                    ports = [p for p in self.base["slow"] if p.startswith(f"lane_{knob['lane']}_")]
                self.shift[(knob["name"], master)] = {
                    port: {c: tuple(measured[(name, c)][port][i] - self.base[c][port][i] for i in (0, 1))
                           for c in CORNERS}
                    for port in ports}

    def options(self, knob):
        return [m for m in knob["sizes"] if m == knob["master"] or (knob["name"], m) in self.shift]

    def worst(self, port, choice):
        """Smallest of setup and hold at each corner for one port under a choice {knob: master}."""
        result = {}
        for corner in CORNERS:
            setup, hold = self.base[corner][port]
            for name, master in choice.items():
                if master != self.knobs[name]["master"]:
                    delta = self.shift[(name, master)].get(port)
                    if delta:
                        setup += delta[corner][0]
                        hold += delta[corner][1]
            result[corner] = min(setup, hold)
        return result

    def lane(self, ports, choice):
        """Worst at each corner over the ports."""
        worst = {c: float("inf") for c in CORNERS}
        for port in ports:
            for corner, value in self.worst(port, choice).items():
                worst[corner] = min(worst[corner], value)
        return worst


def key(worst, choice, knobs):
    changes = sum(1 for name, master in choice.items() if master != knobs[name]["master"])
    return (round(min(worst.values()), RESOLUTION), -changes)


def choose_lane(model, lane):
    knobs = model.knobs
    ports = sorted(p for p in model.base["slow"] if p.startswith(f"lane_{lane}_"))
    lane_knobs = [k for k in knobs.values() if k["lane"] == lane]
    clock = [k for k in lane_knobs if k["kind"] == "clock"]
    taps = [k for k in lane_knobs if k["kind"] == "tap"]
    data = [k for k in lane_knobs if k["kind"] == "data"]
    original = {k["name"]: k["master"] for k in lane_knobs}
    # Ports under each data tap; a port under no tap is a group of its own
    groups = [(tap, sorted(tap["ports"])) for tap in taps]
    covered = {p for _, group in groups for p in group}
    groups += [(None, [p]) for p in ports if p not in covered]

    def group_choice(clock_choice, tap, group):
        best = None
        for tap_master in (model.options(tap) if tap else [None]):
            choice = dict(clock_choice)
            if tap:
                choice[tap["name"]] = tap_master
            for port in group:
                port_knobs = [k for k in data if port in k["ports"]]
                port_best = None
                for masters in itertools.product(*[model.options(k) for k in port_knobs]):
                    trial = dict(choice)
                    trial.update({k["name"]: m for k, m in zip(port_knobs, masters)})
                    # Only the tap's own ports count here; its shift of other bits comes in below
                    worst = model.worst(port, {n: m for n, m in trial.items()
                                               if n in clock_choice or n in {k["name"] for k in port_knobs}
                                               or (tap and n == tap["name"])})
                    candidate = (key(worst, trial, knobs), trial)
                    if port_best is None or candidate[0] > port_best[0]:
                        port_best = candidate
                choice = port_best[1]
            worst = model.lane(group, choice)
            candidate = (key(worst, choice, knobs), choice)
            if best is None or candidate[0] > best[0]:
                best = candidate
        return best[1]

    best = None
    for masters in itertools.product(*[model.options(k) for k in clock]):
        clock_choice = {k["name"]: m for k, m in zip(clock, masters)}
        choice = dict(original)
        choice.update(clock_choice)
        for tap, group in groups:
            choice.update(group_choice(clock_choice, tap, group))
        candidate = (key(model.lane(ports, choice), choice, knobs), choice)
        if best is None or candidate[0] > best[0]:
            best = candidate
    # Single-knob moves on the full model, the taps' shifts of other bits included
    choice = best[1]
    current = key(model.lane(ports, choice), choice, knobs)
    improved = True
    while improved:
        improved = False
        for knob in lane_knobs:
            for master in model.options(knob):
                if master == choice[knob["name"]]:
                    continue
                trial = dict(choice)
                trial[knob["name"]] = master
                trial_key = key(model.lane(ports, trial), trial, knobs)
                if trial_key > current:
                    choice, current, improved = trial, trial_key, True
    # Changes that gain less than PRUNE_NS are taken back, since each one is routed again and
    # the routing moves its bits by a few picoseconds from the model (fifth pass)
    best_min = min(model.lane(ports, choice).values())
    for name in sorted(choice):
        if choice[name] == original[name]:
            continue
        trial = dict(choice)
        trial[name] = original[name]
        if min(model.lane(ports, trial).values()) >= best_min - PRUNE_NS:
            choice = trial
    return ports, choice


def choose(knobs_path, folder, out, lanes=None, kinds="data,clock,tap"):
    knobs = read_knobs(knobs_path)
    plan_knobs = dict(knobs)
    if lanes:
        knobs = {n: k for n, k in knobs.items() if k["lane"] in lanes}
    model = Model(plan_knobs, folder)
    knobs = {n: k for n, k in knobs.items() if k["kind"] in kinds.split(",")}
    model.knobs = knobs
    report = ["# Lane trim: choice from the measured windows (slack in ns, smallest over both sides)",
              "# lane corner base chosen"]
    chosen = []
    for lane in sorted({k["lane"] for k in knobs.values()}):
        ports, choice = choose_lane(model, lane)
        base_worst = model.lane(ports, {})
        worst = model.lane(ports, choice)
        changes = [(knobs[n], m) for n, m in sorted(choice.items()) if m != knobs[n]["master"]]
        if min(worst.values()) < min(base_worst.values()) + GAIN_NS:
            report.append(f"# lane {lane}: no choice gains {GAIN_NS * 1000:.0f} ps over the base; unchanged")
            worst, changes = base_worst, []
        for corner in CORNERS:
            report.append(f"{lane} {corner} {base_worst[corner]:.6f} {worst[corner]:.6f}")
        for knob, master in changes:
            report.append(f"# lane {lane}: {knob['name']} ({knob['kind']}, {' '.join(sorted(knob['ports']))}) "
                          f"{knob['master']} -> {master}")
        chosen.extend(changes)
    write_changes(out, chosen)
    with open(out + ".rpt", "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


def verify(folder, out, name="after"):
    predicted = {}
    with open(out + ".rpt") as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and not line.startswith("#"):
                predicted[(words[0], words[1])] = float(words[3])
    if not predicted:
        sys.exit(f"lane_trim: no prediction in {out}.rpt")
    lines = ["# measured after the trim was routed: lane corner predicted measured"]
    failed = []
    for corner in CORNERS:
        rows = read_rows(os.path.join(folder, f"{name}_{corner}.txt"))
        for lane in ("a", "b"):
            if (lane, corner) not in predicted:
                continue
            measured = min(min(v) for p, v in rows.items() if p.startswith(f"lane_{lane}_"))
            lines.append(f"# {lane} {corner} {predicted[(lane, corner)]:.6f} {measured:.6f}")
            if measured < predicted[(lane, corner)] - VERIFY_NS:
                failed.append(f"lane {lane} at {corner}: {measured:.4f} ns against {predicted[(lane, corner)]:.4f} predicted")
    # A record, not a check: the sign-off judges the window. A miss is written down.
    if failed:
        lines.append("# the routed trim fell under its prediction: " + "; ".join(failed))
    with open(out + ".rpt", "a") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def worst(folder, name, lanes="ab"):
    """The smallest slack over the lanes, both sides and every corner of one measurement."""
    value = min(min(min(v) for p, v in read_rows(os.path.join(folder, f"{name}_{corner}.txt")).items()
                    if p[5] in lanes)
                for corner in CORNERS)
    print(f"{value:.6f}")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "plan":
        plan(sys.argv[2], sys.argv[3])
    elif len(sys.argv) in (5, 6, 7) and sys.argv[1] == "choose":
        choose(*sys.argv[2:])
    elif len(sys.argv) in (4, 5) and sys.argv[1] == "verify":
        verify(*sys.argv[2:])
    elif len(sys.argv) in (4, 5) and sys.argv[1] == "worst":
        worst(*sys.argv[2:])
    else:
        sys.exit(__doc__)
