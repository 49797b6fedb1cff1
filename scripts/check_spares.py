#!/usr/bin/env python3
"""Spare-cell report and check on a layout's DEF."""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

SPARE = re.compile(r"spare_c(\d+)_([a-z0-9]+)_(\d+)")
TIE = re.compile(r"spare_c(\d+)_tie")
TIE_NET = re.compile(r"spare_c\d+_low")
FLOP_KIND = "flop"
LEFT_OUT = ("FILLER", "TAPCELL", "fakeregfile")
SWAPPED = {"E", "W", "FE", "FW"}
UPRIGHT = {"N", "S", "FN", "FS"}
SCAN_ENABLE_PORT = "scan_en"
LISTED_OUT_OF_REACH = 10
REPORTED_OUT_OF_REACH = 200
LISTED_PINS = 3
CHUNK = 4096
SLAVE_PORTS = re.compile(r"hrdata(\[\d+\])?|hreadyout|hresp")
SCAN_PINS = {"SI", "SE"}
CLOCK_GATE = re.compile(r"ICG")
FIX_ITEM = re.compile(r"([a-z0-9]+):(\d+)")


class InputError(Exception):
    pass


class Faults:
    def __init__(self):
        self.lines = []

    def add(self, text):
        self.lines.append(text)
        print(f"FAIL  {text}")


def unescape(name):
    return name.replace("\\", "")


# Inputs

def read_text(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read the {what} {path}: {error}")


def read_lefs(paths):
    sizes, pins, classes = {}, {}, {}
    for path in paths:
        macro = pin = None
        found = 0
        for line in read_text(path, "LEF").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                macro, pin = words[1], None
                pins[macro] = {}
                found += 1
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                classes[macro] = " ".join(words[1:]).rstrip(";").strip()
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                pins[macro][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION" and len(words) >= 2:
                pins[macro][pin]["direction"] = words[1].rstrip(";")
            elif pin and words[0] == "USE" and len(words) >= 2:
                pins[macro][pin]["use"] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) >= 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None
        if not found:
            raise InputError(f"no MACRO in the LEF {path}")
    return sizes, pins, classes


def read_kinds(path):
    kinds = []
    for number, line in enumerate(read_text(path, "kinds table").splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            raise InputError(f"kinds table {path} line {number} is not kind, cell, count, extra: {line!r}")
        kinds.append((fields[0], fields[1], int(fields[2]), int(fields[3])))
    if not kinds:
        raise InputError(f"kinds table {path} has no kinds")
    return kinds


def read_chains(path):
    lines = read_text(path, "chain table").splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "flop", "clock"]:
        raise InputError(f"chain table {path} lacks the header chain, position, flop, clock")
    flops = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            raise InputError(f"chain table {path} line {number} is not chain, position, flop, clock: {line!r}")
        flops.setdefault(unescape(fields[2]), (int(fields[0]), int(fields[1]), fields[3]))
    if not flops:
        raise InputError(f"chain table {path} has no flops")
    return flops


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        raise InputError(f"DEF has no {name} section")
    statements = [entry.strip() for entry in match.group(2).split(";")]
    statements = [entry for entry in statements if entry]
    if len(statements) != int(match.group(1)):
        raise InputError(f"DEF {name} declares {match.group(1)} entries, {len(statements)} found")
    return statements


def parse_component(entry):
    words = entry.split()
    if len(words) < 3 or words[0] != "-":
        return None
    name, cell, place = words[1], words[2], None
    position = 3
    while position < len(words):
        if words[position] != "+" or position + 1 >= len(words):
            return None
        keyword = words[position + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            fields = words[position + 2:position + 7]
            if len(fields) != 5 or fields[0] != "(" or fields[3] != ")":
                return None
            try:
                place = (int(fields[1]), int(fields[2]), fields[4])
            except ValueError:
                return None
            position += 7
        elif keyword in ("SOURCE", "WEIGHT"):
            position += 3
        elif keyword == "UNPLACED":
            position += 2
        else:
            return None
    return name, cell, place


CONNECTIONS = re.compile(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s*\))*)\s*(.*)", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)")
NET_USE = re.compile(r"\+\s+USE\s+(\w+)")


def parse_net(entry):
    match = CONNECTIONS.fullmatch(entry)
    if not match or (match.group(3) and not match.group(3).startswith("+")):
        return None
    use = NET_USE.search(match.group(3))
    return match.group(1), CONNECTION.findall(match.group(2)), use.group(1) if use else "SIGNAL"


def read_def(path):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError("DEF has no UNITS DISTANCE MICRONS line")
    scale = 1.0 / int(units.group(1))

    components = {}
    for entry in section(text, "COMPONENTS"):
        parsed = parse_component(entry)
        if parsed is None:
            raise InputError(f"unparsed component: {entry.splitlines()[0][:120]}")
        name, cell, place = parsed
        components[name] = (cell, place)

    ports = {}
    port_directions = {}
    for entry in section(text, "PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            raise InputError(f"unparsed pin: {entry.splitlines()[0][:120]}")
        ports[match.group(1)] = match.group(2)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        port_directions[match.group(1)] = direction.group(1) if direction else None

    nets = {}
    for entry in section(text, "NETS"):
        parsed = parse_net(entry)
        if parsed is None:
            raise InputError(f"unparsed net: {entry.splitlines()[0][:120]}")
        name, connections, use = parsed
        nets[name] = (connections, use)
    return scale, components, ports, port_directions, nets


# Checks

def cell_box(place, size, scale):
    x, y, orient = place
    width, height = size
    if orient in SWAPPED:
        width, height = height, width
    return x * scale, y * scale, x * scale + width, y * scale + height


def pin_names(connections, skip):
    return [f"port {pin}" if instance == "PIN" else f"{instance}/{pin}"
            for instance, pin in connections if (instance, pin) != skip]


def listed(names):
    if len(names) <= LISTED_PINS:
        return ", ".join(names) or "none"
    return f"{', '.join(names[:LISTED_PINS])} and {len(names) - LISTED_PINS} more"


def reach_to(centres, targets, kinds):
    # A cluster is as far from a cell as the farthest of its kinds, each kind
    # counted by its nearest copy. Clusters with fewer copies than the most
    # are padded with infinity, which never wins the nearest copy.
    nearest = np.full(len(centres), np.inf)
    nearest_cluster = np.full(len(centres), -1)
    if not targets or not len(centres):
        return nearest, nearest_cluster
    stacks = []
    for kind in kinds:
        depth = max(len(copies[kind]) for copies in targets)
        stack = np.full((len(targets), depth, 2), np.inf)
        for index, copies in enumerate(targets):
            for copy, point in enumerate(copies[kind]):
                stack[index, copy] = point
        stacks.append(stack)
    for start in range(0, len(centres), CHUNK):
        block = centres[start:start + CHUNK]
        farthest = np.zeros((len(block), len(targets)))
        for stack in stacks:
            distance = (np.abs(block[:, None, None, 0] - stack[None, :, :, 0])
                        + np.abs(block[:, None, None, 1] - stack[None, :, :, 1]))
            np.maximum(farthest, distance.min(axis=2), out=farthest)
        nearest[start:start + CHUNK] = farthest.min(axis=1)
        nearest_cluster[start:start + CHUNK] = farthest.argmin(axis=1)
    return nearest, nearest_cluster


def reach_figures(nearest, nearest_cluster, cell_names, cluster_names):
    finite = nearest[np.isfinite(nearest)]
    if len(finite) != len(nearest) or not len(finite):
        return "none", "none"
    index = int(nearest.argmax())
    worst = f"{nearest[index]:.2f} um (cell {cell_names[index]}, {cluster_names[nearest_cluster[index]]})"
    return worst, f"{np.percentile(finite, 99, method='inverted_cdf'):.2f} um"


# Slave cells and a fix taken from the spares

def pattern_option(text):
    try:
        return re.compile(text)
    except re.error as error:
        raise argparse.ArgumentTypeError(f"{text!r} is not a regular expression: {error}")


def fix_option(text):
    fix = []
    for item in text.split(","):
        match = FIX_ITEM.fullmatch(item.strip())
        if not match or int(match.group(2)) < 1:
            raise argparse.ArgumentTypeError(f"{item!r} is not KIND:COUNT with a count of at least 1")
        fix.append((match.group(1), int(match.group(2))))
    return fix


def cell_roles(components, lef_pins, lef_classes):
    roles = {}
    for name, (cell, place) in components.items():
        kind = lef_classes.get(cell, "")
        if kind.startswith("BLOCK"):
            roles[name] = "macro"
        elif kind.startswith("CORE TIE"):
            roles[name] = "tie"
        elif any(view["use"] == "CLOCK" for view in lef_pins.get(cell, {}).values()):
            roles[name] = "clock gate" if CLOCK_GATE.match(cell) else "register"
        else:
            roles[name] = "logic"
    return roles


def fan_in(start_nets, drivers, inputs, passes):
    reached = set()
    seen = set(start_nets)
    pending = list(seen)
    while pending:
        for instance in drivers.get(pending.pop(), ()):
            if instance in reached or not passes(instance):
                continue
            reached.add(instance)
            for pin, net in inputs.get(instance, ()):
                if net not in seen:
                    seen.add(net)
                    pending.append(net)
    return reached


def slave_cells(pattern, components, ports, port_directions, nets, pin_net, lef_pins, lef_classes, spares):
    roles = cell_roles(components, lef_pins, lef_classes)
    drivers, inputs = {}, {}
    for (instance, pin), net in pin_net.items():
        view = lef_pins.get(components[instance][0], {}).get(pin)
        if view is None:
            continue
        if view["direction"] in ("OUTPUT", "INOUT"):
            drivers.setdefault(net, []).append(instance)
        if view["direction"] in ("INPUT", "INOUT"):
            inputs.setdefault(instance, []).append((pin, net))

    # Clock trees: the plain cells in the fan-in of any clock pin
    clock_nets = [net for (instance, pin), net in pin_net.items()
                  if lef_pins.get(components[instance][0], {}).get(pin, {}).get("use") == "CLOCK"]
    clock_tree = fan_in(clock_nets, drivers, inputs, lambda instance: roles[instance] == "logic")

    # Registers by name, then their data-side cones and those of the slave's outputs
    # Used spares are passed through so that the logic behind them is found,
    # but they are not slave cells.
    registers = sorted(name for name, role in roles.items()
                       if role == "register" and name not in spares and pattern.search(unescape(name)))
    starts = [net for name in registers for pin, net in inputs.get(name, ())
              if pin not in SCAN_PINS and lef_pins[components[name][0]][pin]["use"] != "CLOCK"]
    outputs = sorted(port for port in ports
                     if SLAVE_PORTS.fullmatch(unescape(port)) and port_directions.get(port) == "OUTPUT")
    starts += [ports[port] for port in outputs]
    cone = fan_in(starts, drivers, inputs,
                  lambda instance: roles[instance] == "logic" and instance not in clock_tree)
    logic = sorted(name for name in cone if name not in spares)
    return registers, logic, outputs


def take_fix(fix, centre, rows, used, counted_kinds, copy_centre):
    def distance(members):
        reach = [min(abs(x - centre[0]) + abs(y - centre[1]) for x, y in map(copy_centre, members[kind]))
                 for kind in counted_kinds if members.get(kind)]
        return max(reach, default=np.inf)

    order = sorted(rows, key=lambda row: (distance(row[5]), int(row[0][7:])))
    taken, missing = [], []
    spent = set(used)
    for kind, count in fix:
        for copy in range(count):
            for row in order:
                free = sorted((name for name in row[5].get(kind, []) if name not in spent),
                              key=lambda name: int(SPARE.fullmatch(name).group(3)))
                if free:
                    spent.add(free[0])
                    taken.append((kind, free[0], row[0], distance(row[5])))
                    break
            else:
                missing.append((kind, count - copy, count))
                break
    return taken, missing, spent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--kinds", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--reach", type=float, default=15.0, help="largest distance to a full cluster in um")
    parser.add_argument("--slave", type=pattern_option, metavar="PATTERN",
                        help="regular expression searched in the register names, DEF escapes removed")
    parser.add_argument("--fix", type=fix_option, default=[], metavar="KIND:COUNT[,KIND:COUNT...]",
                        help="spares that a fix takes from the clusters nearest the slave")
    args = parser.parse_args()
    if args.fix and args.slave is None:
        parser.error("--fix needs --slave")

    faults = Faults()
    try:
        sizes, lef_pins, lef_classes = read_lefs(args.lefs)
        kinds = read_kinds(args.kinds)
        chain_flops = read_chains(args.chains)
        scale, components, ports, port_directions, nets = read_def(args.def_path)
    except InputError as error:
        print(f"FAIL  {error}")
        print("SPARE CELLS FAIL  input not read")
        return 1

    kind_cells = {kind: cell for kind, cell, count, extra in kinds}
    for kind, cell, count, extra in kinds:
        if cell not in sizes:
            faults.add(f"kinds table: no LEF size for {kind} cell {cell}")
    if "tie" not in kind_cells:
        faults.add("kinds table has no tie kind")

    # Spares and clusters
    clusters = {}
    spares = {}
    for name, (cell, place) in components.items():
        match = SPARE.fullmatch(name)
        kind = match.group(2) if match else "tie" if TIE.fullmatch(name) else None
        match = match or TIE.fullmatch(name)
        if kind is None:
            if name.startswith("spare_"):
                faults.add(f"component {name} is named as a spare but not as spare_cNN_<kind>_<copy> or spare_cNN_tie")
            continue
        cluster = f"spare_c{match.group(1)}"
        if kind not in kind_cells:
            faults.add(f"spare {name} is of kind {kind}, which is not in the kinds table")
            continue
        if cell != kind_cells[kind]:
            faults.add(f"spare {name} is a {cell}, not the kind's {kind_cells[kind]}")
        if place is None:
            faults.add(f"spare {name} is not placed")
            continue
        if place[2] not in UPRIGHT | SWAPPED:
            faults.add(f"spare {name} has an unknown orientation {place[2]}")
            continue
        if cell not in sizes:
            faults.add(f"spare {name}: no LEF size for {cell}")
            continue
        spares[name] = (cluster, kind, cell)
        clusters.setdefault(cluster, {}).setdefault(kind, []).append(name)
    if not clusters:
        faults.add("no spare clusters in the layout")

    # Pins on nets
    pin_net = {}
    for net, (connections, use) in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            if instance not in components:
                faults.add(f"net {net} connects {instance}/{pin}, which is not a component")
            elif (instance, pin) in pin_net:
                faults.add(f"pin {instance}/{pin} is on two nets, {pin_net[instance, pin]} and {net}")
            else:
                pin_net[instance, pin] = net

    scan_enable = ports.get(SCAN_ENABLE_PORT)
    if scan_enable is None:
        faults.add(f"no port {SCAN_ENABLE_PORT} in the PINS section")
    elif scan_enable not in nets or ("PIN", SCAN_ENABLE_PORT) not in nets[scan_enable][0]:
        faults.add(f"port {SCAN_ENABLE_PORT} is not on its net {scan_enable} in the NETS section")

    tie_of_net = {}
    for name, (cluster, kind, cell) in spares.items():
        if kind == "tie":
            net = pin_net.get((name, "L"))
            if net is None:
                faults.add(f"tie {name} output L is on no net")
            else:
                tie_of_net[net] = name

    # Used spares
    # A spare is used once a pin leaves its own cluster's tie net, or its
    # output is put on a net. Ties are never used.
    used = {}
    for name, (cluster, kind, cell) in sorted(spares.items()):
        if kind == "tie":
            continue
        pins = {pin: (view["direction"], pin_net.get((name, pin))) for pin, view in lef_pins.get(cell, {}).items()
                if view["use"] not in ("POWER", "GROUND")}
        if any(net is not None and (net != f"{cluster}_low" or direction != "INPUT")
               for direction, net in pins.values()):
            used[name] = pins

    def on_tie_net(net):
        return net in tie_of_net or TIE_NET.fullmatch(unescape(net)) is not None

    # Spare pins
    for instance, pin in sorted(pin_net):
        if instance in spares and pin not in lef_pins.get(spares[instance][2], {}):
            faults.add(f"net {pin_net[instance, pin]} connects {instance}/{pin}, which its LEF cell lacks")
    for name, (cluster, kind, cell) in sorted(spares.items()):
        for pin, view in sorted(lef_pins.get(cell, {}).items()):
            if view["use"] in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if name in used:
                if view["direction"] == "INPUT":
                    if net is None:
                        faults.add(f"floating input: spare pin {name}/{pin} is on no net")
                    elif on_tie_net(net):
                        faults.add(f"used spare input {name}/{pin} is still on tie net {net}")
                elif net is None:
                    faults.add(f"used spare output {name}/{pin} drives nothing (open)")
                elif not pin_names(nets[net][0], (name, pin)):
                    faults.add(f"used spare output {name}/{pin} drives nothing (net {net} has no other pin)")
                continue
            if net is not None and nets[net][1] == "CLOCK":
                faults.add(f"spare pin {name}/{pin} is on clock net {net}")
            if net is not None and net == scan_enable:
                faults.add(f"spare pin {name}/{pin} is on the scan enable net {net}")
            if view["direction"] == "INPUT":
                if net is None:
                    faults.add(f"floating input: spare pin {name}/{pin} is on no net")
                elif net not in tie_of_net:
                    faults.add(f"spare input {name}/{pin} is on net {net}, which no spare tie drives")
                elif spares[tie_of_net[net]][0] != cluster:
                    faults.add(f"spare input {name}/{pin} is tied by {tie_of_net[net]} of another cluster")

    # Nets of used spares: one driver each, and a load unless the spare's
    # open output was reported above
    for net in sorted({net for pins in used.values() for _, net in pins.values() if net is not None}):
        drivers = []
        loads = []
        for instance, pin in nets[net][0]:
            if instance == "PIN":
                (drivers if port_directions.get(pin) == "INPUT" else loads).append(f"port {pin}")
                continue
            view = lef_pins.get(components.get(instance, (None,))[0], {}).get(pin)
            (drivers if view and view["direction"] == "OUTPUT" else loads).append(f"{instance}/{pin}")
        if len(drivers) != 1:
            faults.add(f"net {net} of a used spare has {len(drivers)} drivers: {listed(drivers)}")
        if not loads and len(nets[net][0]) > 1:
            faults.add(f"net {net} of a used spare has no load")

    for net, tie in sorted(tie_of_net.items()):
        for instance, pin in nets[net][0]:
            if (instance, pin) == (tie, "L"):
                continue
            view = lef_pins.get(components.get(instance, (None,))[0], {}).get(pin) if instance != "PIN" else None
            if instance not in spares or spares[instance][1] == "tie" or not view or view["direction"] != "INPUT":
                what = f"port {pin}" if instance == "PIN" else f"{instance}/{pin}"
                faults.add(f"tie net {net} drives {what}, which is not a spare input")

    # Scan chains
    # A used spare flop joins the chain of its clock. Its clock is known from
    # the chain flops that share its clock net.
    scan_notes = {}
    for name in sorted(spares):
        entry = chain_flops.get(unescape(name))
        if name not in used or spares[name][1] != FLOP_KIND:
            if entry is not None:
                faults.add(f"spare {name} is in the scan chain table")
            continue
        if entry is None:
            faults.add(f"used spare flop {name} is in no scan chain")
            continue
        chain, position, clock = entry
        clock_pins = [pin for pin, view in lef_pins[spares[name][2]].items() if view["use"] == "CLOCK"]
        clock_nets = sorted({used[name][pin][1] for pin in clock_pins if used[name][pin][1] is not None})
        domains = sorted({chain_flops[unescape(instance)][2] for net in clock_nets for instance, pin in nets[net][0]
                          if instance != name and unescape(instance) in chain_flops})
        if domains and domains != [clock]:
            faults.add(f"used spare flop {name} is in chain {chain} of {clock}, but its clock net "
                       f"{', '.join(clock_nets)} clocks flops of {', '.join(domains)}")
        known = f"clock net {', '.join(clock_nets)} clocks flops of {', '.join(domains)}" if domains \
            else f"clock net {', '.join(clock_nets) or 'none'} clocks no chain flop, so its domain is not checked"
        scan_notes[name] = f"{name} is in chain {chain} at position {position} ({clock}), {known}"

    # Clusters
    counted = [(kind, count, extra) for kind, cell, count, extra in kinds if count > 0]
    extras = [(kind, count, extra) for kind, cell, count, extra in kinds if extra > 0]
    rows = []
    for cluster in sorted(clusters, key=lambda name: int(name[7:])):
        members = clusters[cluster]
        short = [f"{kind} {len(members.get(kind, []))} of {count}" for kind, count, extra in counted
                 if len(members.get(kind, [])) < count]
        if short:
            faults.add(f"cluster {cluster} is not full: {', '.join(short)}")
        held = [len(members.get(kind, [])) >= count + extra for kind, count, extra in extras]
        control = "yes" if extras and all(held) else "partial" if any(
            len(members.get(kind, [])) > count for kind, count, extra in extras) else "no"
        boxes = np.array([cell_box(components[name][1], sizes[spares[name][2]], scale)
                          for names in members.values() for name in names])
        centre = ((boxes[:, 0] + boxes[:, 2]) / 2).mean(), ((boxes[:, 1] + boxes[:, 3]) / 2).mean()
        bounds = boxes[:, 0].min(), boxes[:, 1].min(), boxes[:, 2].max(), boxes[:, 3].max()
        rows.append((cluster, centre, bounds, control, not short, members))

    # Placed cells
    cell_names, cell_centres = [], []
    for name, (cell, place) in components.items():
        if name in spares or cell.startswith(LEFT_OUT) or SPARE.fullmatch(name) or TIE.fullmatch(name):
            continue
        if place is None:
            faults.add(f"cell {name} is not placed")
            continue
        if cell not in sizes:
            faults.add(f"cell {name}: no LEF size for {cell}")
            continue
        if place[2] not in UPRIGHT | SWAPPED:
            faults.add(f"cell {name} has an unknown orientation {place[2]}")
            continue
        x0, y0, x1, y1 = cell_box(place, sizes[cell], scale)
        cell_names.append(name)
        cell_centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
    centres = np.array(cell_centres, dtype=float).reshape(-1, 2)
    if not len(centres):
        faults.add("no placed standard cells in the layout")

    # Reach
    def copy_centre(name):
        x0, y0, x1, y1 = cell_box(components[name][1], sizes[spares[name][2]], scale)
        return (x0 + x1) / 2, (y0 + y1) / 2

    counted_kinds = [kind for kind, count, extra in counted]
    full = [row for row in rows if row[4]]
    nearest, nearest_cluster = reach_to(
        centres, [{kind: [copy_centre(name) for name in row[5][kind]] for kind in counted_kinds} for row in full],
        counted_kinds)

    beyond = np.flatnonzero(nearest > args.reach)
    beyond = beyond[np.argsort(-nearest[beyond], kind="stable")]
    out_of_reach = []
    for index in beyond:
        x, y = centres[index]
        where = (f"{nearest[index]:.2f} um from {full[nearest_cluster[index]][0]}" if np.isfinite(nearest[index])
                 else "no full cluster")
        out_of_reach.append(f"cell {cell_names[index]} at ({x:.2f}, {y:.2f}) um: {where}")
    if full:
        for text in out_of_reach[:LISTED_OUT_OF_REACH]:
            print(f"FAIL  out of reach: {text}")
    if out_of_reach:
        worst = (f"worst {nearest[beyond[0]]:.2f} um, cell {cell_names[beyond[0]]}" if full
                 else "no full cluster in the layout")
        faults.add(f"reach: {len(beyond)} of {len(centres)} cells have no full cluster within "
                   f"{args.reach:g} um ({worst})")
    worst_reach, reach_99 = reach_figures(nearest, nearest_cluster, cell_names, [row[0] for row in full])

    # Reach to the clusters that still hold every kind unused, a figure only
    unused_copies = {row[0]: {kind: [name for name in row[5].get(kind, []) if name not in used]
                              for kind in counted_kinds} for row in rows}
    unused_full = [row[0] for row in rows
                   if all(len(unused_copies[row[0]][kind]) >= count for kind, count, extra in counted)]
    unused_nearest, unused_cluster = reach_to(
        centres, [{kind: [copy_centre(name) for name in unused_copies[cluster][kind]] for kind in counted_kinds}
                  for cluster in unused_full], counted_kinds)
    unused_worst, unused_99 = reach_figures(unused_nearest, unused_cluster, cell_names, unused_full)
    unused_beyond = int(np.count_nonzero(unused_nearest > args.reach))

    # Slave reach after a fix, a rule
    slave_lines, slave_listed = [], []
    if args.slave is not None:
        registers, logic, outputs = slave_cells(args.slave, components, ports, port_directions, nets, pin_net,
                                                lef_pins, lef_classes, spares)
        index_of = {name: index for index, name in enumerate(cell_names)}
        slave_index = np.array([index_of[name] for name in registers + logic if name in index_of], dtype=int)
        slave_lines.append(f"slave cells: {len(slave_index)} ({len(registers)} registers matching "
                           f"{args.slave.pattern}, {len(logic)} cells in the cones of their data inputs "
                           f"and of {len(outputs)} output ports)")
        if not outputs:
            faults.add("slave: no output port hrdata*, hreadyout or hresp")
        if not registers:
            faults.add(f"slave: no register matches {args.slave.pattern}, so the slave's reach is not judged")
        elif not len(slave_index):
            faults.add("slave: no placed slave cell, so the slave's reach is not judged")
        else:
            centre = centres[slave_index].mean(axis=0)
            slave_lines.append(f"slave centre: ({centre[0]:.2f}, {centre[1]:.2f}) um")
            fix_kinds = [kind for kind in counted_kinds if kind != "tie"]
            for kind in sorted({kind for kind, count in args.fix if kind not in fix_kinds}):
                faults.add(f"fix: {kind} is not a spare kind of the kinds table")
            fix = [(kind, count) for kind, count in args.fix if kind in fix_kinds]
            taken, missing, spent = take_fix(fix, centre, rows, used, counted_kinds, copy_centre)
            asked = ",".join(f"{kind}:{count}" for kind, count in args.fix) or "none"
            slave_lines.append(f"fix: {asked}, {len(taken)} spares taken")
            slave_lines += [f"  {kind} {name} from {cluster}, {distance:.2f} um from the slave centre"
                            for kind, name, cluster, distance in taken]
            for kind, short, count in missing:
                faults.add(f"fix: {short} of the {count} {kind} spares asked for are left unused in no cluster")

            left = {row[0]: {kind: [name for name in row[5].get(kind, []) if name not in spent]
                             for kind in counted_kinds} for row in rows}
            left_full = [cluster for cluster in left
                         if all(len(left[cluster][kind]) >= count for kind, count, extra in counted)]
            slave_nearest, slave_cluster = reach_to(
                centres[slave_index],
                [{kind: [copy_centre(name) for name in left[cluster][kind]] for kind in counted_kinds}
                 for cluster in left_full], counted_kinds)
            slave_names = [cell_names[index] for index in slave_index]
            slave_worst, slave_99 = reach_figures(slave_nearest, slave_cluster, slave_names, left_full)
            slave_beyond = np.flatnonzero(~(slave_nearest <= args.reach))
            slave_beyond = slave_beyond[np.argsort(-slave_nearest[slave_beyond], kind="stable")]
            slave_lines += [f"clusters with every kind unused after the fix: {len(left_full)}",
                            f"worst distance from a slave cell to such a cluster: {slave_worst}",
                            f"99th percentile: {slave_99}",
                            f"slave cells beyond the reach of such a cluster: {len(slave_beyond)} "
                            f"of {len(slave_index)}, limit {args.reach:g} um"]
            if left_full and np.isfinite(slave_nearest).all():
                serving = np.bincount(slave_cluster, minlength=len(left_full))
                slave_lines.append("nearest such cluster of the slave cells: " + ", ".join(
                    f"{left_full[index]} ({serving[index]})" for index in np.argsort(-serving, kind="stable")
                    if serving[index]))
            for index in slave_beyond:
                x, y = centres[slave_index[index]]
                where = (f"{slave_nearest[index]:.2f} um from {left_full[slave_cluster[index]]}"
                         if np.isfinite(slave_nearest[index]) else "no cluster with every kind unused")
                slave_listed.append(f"cell {slave_names[index]} at ({x:.2f}, {y:.2f}) um: {where}")
            if not left_full:
                faults.add("slave reach after the fix: no cluster with every kind unused is left")
            elif len(slave_beyond):
                worst = slave_beyond[0]
                faults.add(f"slave reach after the fix: {len(slave_beyond)} of {len(slave_index)} slave cells "
                           f"have no cluster with every kind unused within {args.reach:g} um "
                           f"(worst {slave_nearest[worst]:.2f} um, cell {slave_names[worst]})")

    # Report
    lines = [f"Spare cells of {args.def_path}", ""]
    header = "\t".join(kind for kind, count, extra in counted)
    lines.append(f"cluster\tcentre x\tcentre y\tx0\ty0\tx1\ty1\tcontrol\tfull\t{header}")
    for cluster, centre, bounds, control, is_full, members in rows:
        numbers = "\t".join(str(len(members.get(kind, []))) for kind, count, extra in counted)
        lines.append(f"{cluster}\t{centre[0]:.3f}\t{centre[1]:.3f}\t" + "\t".join(f"{value:.3f}" for value in bounds)
                     + f"\t{control}\t{'yes' if is_full else 'no'}\t{numbers}")
    lines += ["", "kind\tcell\tinstances\tarea um2"]
    spare_count = tie_count = 0
    total_area = 0.0
    for kind, cell, count, extra in kinds:
        number = sum(len(members.get(kind, [])) for cluster, centre, bounds, control, is_full, members in rows)
        area = number * sizes[cell][0] * sizes[cell][1] if cell in sizes else 0.0
        lines.append(f"{kind}\t{cell}\t{number}\t{area:.4f}")
        total_area += area
        if kind == "tie":
            tie_count += number
        else:
            spare_count += number
    lines += [f"total\t\t{spare_count + tie_count}\t{total_area:.4f}", "",
              f"clusters: {len(rows)} ({len(full)} full, "
              f"{sum(1 for row in rows if row[3] == 'yes')} control)",
              f"spare cells: {spare_count}", f"tie cells: {tie_count}", f"spare area: {total_area:.4f} um2", "",
              f"placed cells judged: {len(centres)}",
              f"reach limit: {args.reach:g} um (Manhattan, cell centre to the farthest nearest kind)",
              f"worst distance to a full cluster: {worst_reach}",
              f"99th percentile: {reach_99}",
              f"cells beyond the reach: {len(beyond)}"]
    lines += [f"  {text}" for text in out_of_reach[:REPORTED_OUT_OF_REACH]]
    if len(out_of_reach) > REPORTED_OUT_OF_REACH:
        lines.append(f"  and {len(out_of_reach) - REPORTED_OUT_OF_REACH} more")
    lines += ["", f"clusters with every kind unused: {len(unused_full)} (a figure, not a rule)",
              f"worst distance to such a cluster: {unused_worst}",
              f"99th percentile: {unused_99}",
              f"cells beyond the reach of such a cluster: {unused_beyond}"]
    if slave_lines:
        lines += [""] + slave_lines + [f"  {text}" for text in slave_listed[:REPORTED_OUT_OF_REACH]]
        if len(slave_listed) > REPORTED_OUT_OF_REACH:
            lines.append(f"  and {len(slave_listed) - REPORTED_OUT_OF_REACH} more")

    lines += ["", f"used spares: {len(used)}"]
    if used:
        lines.append("spare\tcell\tcluster\tpin\trole\tnet\tother pins\ton the net")
    for name, pins in used.items():
        cluster, kind, cell = spares[name]
        for pin, (direction, net) in sorted(pins.items(), key=lambda item: (item[1][0] != "INPUT", item[0])):
            others = pin_names(nets[net][0], (name, pin)) if net is not None else []
            role = "reads" if direction == "INPUT" else "drives"
            lines.append(f"{name}\t{cell}\t{cluster}\t{pin}\t{role}\t{net or '-'}\t{len(others)}\t{listed(others)}")
    lines += [f"  {text}" for text in scan_notes.values()]
    lines += ["", f"faults: {len(faults.lines)}"] + [f"  {text}" for text in faults.lines]
    try:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    except OSError as error:
        faults.add(f"cannot write the report {args.report}: {error}")

    print(f"{len(rows)} clusters ({len(full)} full), {spare_count} spare cells, {tie_count} tie cells, "
          f"{total_area:.2f} um2")
    print(f"reach over {len(centres)} cells: worst {worst_reach}, 99th percentile {reach_99}, "
          f"limit {args.reach:g} um")
    print(f"used spares: {len(used)} of {spare_count}")
    print(f"reach to the {len(unused_full)} clusters with every kind unused: worst {unused_worst}, "
          f"99th percentile {unused_99}")
    for text in slave_lines:
        print(text)
    if faults.lines:
        print(f"SPARE CELLS FAIL  {len(faults.lines)} fault{'s' if len(faults.lines) > 1 else ''}")
        return 1
    print("SPARE CELLS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
