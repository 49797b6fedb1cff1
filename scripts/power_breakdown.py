#!/usr/bin/env python3
"""Power of a signed-off layout by unit, by kind of cell and by register bank."""

import argparse
import json
import math
import re
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE = 0.005
UNGATED_SHARE = 0.9
LISTED_BANKS = 40
LISTED_NAMES = 5

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")

SPLIT_UNIT = re.compile(r"u_iter\d+$")
SPARE = re.compile(r"spare_")
COPY = re.compile(r"_clone\d+$")
HOLD = re.compile(r"hold\d+$")
PORT_BUFFER = re.compile(r"(input|output)\d+$|\w+_port\d+$")
REPAIR = re.compile(r"(rebuffer|load_slew|clone_inverter|remap)\d+$")
CELL_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]*$")
BIT_INDEX = re.compile(r"\[\d+\]")
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
TCL_ESCAPE = re.compile(r"\\(.)")
CLOCK_GATE_OUTPUT = "GCLK"

TOKEN = re.compile(r"\s*(?:(//[^\n]*|/\*.*?\*/)|\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
                   r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{},;.:=#]))", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")

KINDS = (
    "SRAMs",
    "clock network",
    "registers, ungated clock",
    "registers, gated clock",
    "register copies",
    "combinational logic",
    "hold buffers",
    "port buffers",
    "other repair cells",
    "spare cells and ties",
    "fill and tap cells",
)

SPARE_UNIT = "spare cells"
PHYSICAL_UNIT = "fill and tap cells"
UNATTRIBUTED = "unattributed"


class InputError(Exception):
    pass


def read_text(path, what):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read the {what} {path}: {error}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: {text!r} is not a finite number")
    return value


# Cell views

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.pins = {}
        self.buses = defaultdict(list)

    def finish(self):
        self.pins = {pin: tuple(entry) for pin, entry in self.pins.items() if entry[1] not in ("POWER", "GROUND")}
        for pin in self.pins:
            match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            if match:
                self.buses[match.group(1)].append(int(match.group(2)))
        for indices in self.buses.values():
            indices.sort(reverse=True)

        self.inputs = [pin for pin, (direction, use) in self.pins.items() if direction != "OUTPUT"]
        self.outputs = [pin for pin, (direction, use) in self.pins.items() if direction == "OUTPUT"]
        self.clock_pins = [pin for pin, (direction, use) in self.pins.items()
                           if use == "CLOCK" and direction == "INPUT"]
        self.physical = any(word in self.kind for word in ("SPACER", "WELLTAP", "ENDCAP"))
        self.tie = "TIEHIGH" in self.kind or "TIELOW" in self.kind
        self.block = self.kind.startswith("BLOCK")
        self.clock_gate = bool(self.clock_pins) and CLOCK_GATE_OUTPUT in self.outputs
        self.register = bool(self.clock_pins) and not self.clock_gate
        self.single_stage = (len(self.inputs) == 1 and len(self.outputs) == 1 and not self.clock_pins
                             and not self.block)


def read_lefs(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        found = 0
        for line in read_text(path, "LEF").splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                cell, pin = Cell(words[1]), None
                cells[cell.name] = cell
                found += 1
            elif cell is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cell.kind = " ".join(words[1:])
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                cell.pins[pin] = ["INPUT", "SIGNAL"]
            elif pin and words[0] == "DIRECTION" and len(words) >= 2:
                cell.pins[pin][0] = words[1]
            elif pin and words[0] == "USE" and len(words) >= 2:
                cell.pins[pin][1] = words[1]
            elif words[0] == "END" and len(words) >= 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell.name:
                    cell = pin = None
        if not found:
            raise InputError(f"no MACRO in the LEF {path}")

    for cell in cells.values():
        cell.finish()
    return cells


# Netlist

class Netlist:
    def __init__(self):
        self.top = None
        self.instances = {}
        self.connections = defaultdict(list)
        self.ports = {}
        self.ranges = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


class TokenStream:
    def __init__(self, path, text):
        self.path = path
        self.kinds = []
        self.values = []
        self.lines = []
        position, line, end = 0, 1, len(text.rstrip())
        while position < end:
            match = TOKEN.match(text, position)
            if not match:
                rest = text[position:].lstrip()
                line += text.count("\n", position, len(text) - len(rest))
                raise InputError(f"netlist {path} line {line}: cannot read {rest[:40]!r}")
            line += text.count("\n", position, match.end())
            position = match.end()
            if match.group(1):
                continue
            for kind in (2, 3, 4, 5):
                if match.group(kind) is not None:
                    self.kinds.append("name" if kind in (2, 3) else "number" if kind == 4 else "mark")
                    self.values.append(match.group(kind))
                    self.lines.append(line)
                    break
        self.position = 0

    def fail(self, text):
        line = self.lines[min(self.position, len(self.lines) - 1)] if self.lines else 0
        raise InputError(f"netlist {self.path} line {line}: {text}")

    def peek(self):
        if self.position >= len(self.values):
            return None, None
        return self.kinds[self.position], self.values[self.position]

    def take(self, kind=None, value=None):
        found_kind, found_value = self.peek()
        if found_kind is None:
            self.fail("ends early")
        if (kind and found_kind != kind) or (value and found_value != value):
            self.fail(f"expected {value or kind}, found {found_value!r}")
        self.position += 1
        return found_value


def parse_range(stream):
    stream.take("mark", "[")
    high = int(stream.take("number"))
    low = high
    if stream.peek() == ("mark", ":"):
        stream.take()
        low = int(stream.take("number"))
    stream.take("mark", "]")
    return high, low


def span(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def constant_width(text):
    size = text.split("'")[0]
    return int(size) if "'" in text and size else 1


def parse_bits(stream, netlist):
    """Nets of one expression, most significant first, None for a constant bit."""
    kind, value = stream.peek()
    if (kind, value) == ("mark", "{"):
        stream.take()
        bits = parse_bits(stream, netlist)
        while stream.peek() == ("mark", ","):
            stream.take()
            bits += parse_bits(stream, netlist)
        stream.take("mark", "}")
        return bits
    if kind == "number":
        stream.take()
        return [None] * constant_width(value)
    if kind == "name":
        stream.take()
        if stream.peek() == ("mark", "["):
            high, low = parse_range(stream)
            return [f"{value}[{index}]" for index in span(high, low)]
        if value in netlist.ranges:
            return [f"{value}[{index}]" for index in span(*netlist.ranges[value])]
        return [value]
    stream.fail(f"unexpected {value!r} in a connection")


def parse_declaration(stream, netlist, keyword):
    bounds = None
    if stream.peek() == ("mark", "["):
        bounds = parse_range(stream)
    while True:
        name = stream.take("name")
        if bounds:
            netlist.ranges[name] = bounds
        if keyword in ("input", "output", "inout"):
            bits = [f"{name}[{index}]" for index in span(*bounds)] if bounds else [name]
            for bit in bits:
                netlist.ports[bit] = keyword
        if stream.peek() == ("mark", ";"):
            stream.take()
            return
        stream.take("mark", ",")


def parse_instance(stream, netlist, cells):
    cell_name = stream.take("name")
    if stream.peek() == ("mark", "#"):
        stream.fail(f"parameters on {cell_name} are not expected in a gate netlist")
    name = stream.take("name")
    if name in netlist.instances:
        stream.fail(f"instance {name} appears twice")
    cell = cells.get(cell_name)
    if cell is None:
        stream.fail(f"no LEF for cell {cell_name} of {name}")
    netlist.instances[name] = cell_name

    stream.take("mark", "(")
    while stream.peek() != ("mark", ")"):
        stream.take("mark", ".")
        pin = stream.take("name")
        stream.take("mark", "(")
        bits = [] if stream.peek() == ("mark", ")") else parse_bits(stream, netlist)
        stream.take("mark", ")")
        if pin in cell.pins:
            names = [pin]
        elif pin in cell.buses:
            names = [f"{pin}[{index}]" for index in cell.buses[pin]]
        else:
            stream.fail(f"cell {cell_name} has no pin {pin} (instance {name})")
        if bits and len(bits) != len(names):
            stream.fail(f"{name}.{pin} joins {len(bits)} nets to {len(names)} pin bits")
        for pin_name, net in zip(names, bits):
            if net is not None:
                netlist.connections[name].append((pin_name, net))
        if stream.peek() == ("mark", ","):
            stream.take()
    stream.take("mark", ")")
    stream.take("mark", ";")


def read_netlist(path, cells):
    stream = TokenStream(path, read_text(path, "netlist"))
    netlist = Netlist()
    stream.take("name", "module")
    netlist.top = stream.take("name")
    while stream.peek() != ("mark", ";"):
        stream.take()
    stream.take("mark", ";")

    while True:
        kind, value = stream.peek()
        if kind is None:
            stream.fail("has no endmodule")
        if value == "endmodule":
            stream.take()
            break
        if value == "module":
            stream.fail("holds a second module, a flat netlist is expected")
        if value in DECLARATIONS:
            stream.take()
            parse_declaration(stream, netlist, value)
        elif value == "assign":
            stream.take()
            left = parse_bits(stream, netlist)
            stream.take("mark", "=")
            right = parse_bits(stream, netlist)
            stream.take("mark", ";")
            if len(left) != len(right):
                stream.fail("assignment of unequal widths")
            for target, source in zip(left, right):
                if target is not None and source is not None and netlist.net(target) != netlist.net(source):
                    netlist.aliases[netlist.net(target)] = netlist.net(source)
        elif kind == "name":
            parse_instance(stream, netlist, cells)
        else:
            stream.fail(f"unexpected {value!r}")
    if stream.peek()[0] is not None:
        stream.fail("holds a second module, a flat netlist is expected")
    if not netlist.instances:
        raise InputError(f"netlist {path} has no instances")
    return netlist


class Graph:
    def __init__(self, netlist, cells):
        self.driver = {}
        self.sinks = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for port, direction in netlist.ports.items():
            net = netlist.net(port)
            if direction == "input":
                self.driver[net] = None
            else:
                self.sinks[net].append((None, port))
        for name, pins in netlist.connections.items():
            cell = cells[netlist.instances[name]]
            for pin, net in pins:
                net = netlist.net(net)
                if cell.pins[pin][0] == "OUTPUT":
                    if net in self.driver:
                        raise InputError(f"netlist net {net} has two drivers, {self.driver[net] or 'a port'} "
                                         f"and {name}")
                    self.driver[net] = name
                    self.outputs[name].append((pin, net))
                else:
                    self.sinks[net].append((name, pin))
                    self.inputs[name].append((pin, net))

    def fanout(self, name):
        for pin, net in self.outputs.get(name, ()):
            for sink, sink_pin in self.sinks.get(net, ()):
                yield sink, sink_pin

    def fanin(self, name):
        for pin, net in self.inputs.get(name, ()):
            yield self.driver.get(net)


# Sign-off results

def read_instances(path):
    lines = read_text(path, "power table").splitlines()
    if not lines:
        raise InputError(f"power table {path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise InputError(f"power table {path} lacks the columns {', '.join(missing)}")
    index = [header.index(column) for column in COLUMNS]

    rows = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        where = f"power table {path} line {line_number}"
        if len(fields) != len(header):
            raise InputError(f"{where} has {len(fields)} fields, {len(header)} expected: {line[:120]!r}")
        name, cell = fields[index[0]], fields[index[1]]
        if not name or not cell:
            raise InputError(f"{where} has an empty instance or cell name")
        if name in rows:
            raise InputError(f"{where} repeats the instance {name}")
        internal, switching, leakage, total = (number(fields[column], where) for column in index[2:])
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise InputError(f"{where}: internal, switching and leakage do not add up to total_w")
        rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        raise InputError(f"power table {path} has no instances")
    return rows


def read_activity(path):
    activity = {}
    for line_number, line in enumerate(read_text(path, "activity file").splitlines(), 1):
        if line.startswith("foreach "):
            break
        if not line.strip():
            continue
        match = ACTIVITY.fullmatch(line.rstrip())
        if not match:
            raise InputError(f"activity file {path} line {line_number} cannot be read: {line[:120]!r}")
        where = f"activity file {path} line {line_number}"
        pin = TCL_ESCAPE.sub(r"\1", match.group(1))
        activity[pin] = number(match.group(2), where)
        number(match.group(3), where)
    if not activity:
        raise InputError(f"activity file {path} sets no activity")
    return activity


def read_figures(path):
    try:
        report = json.loads(read_text(path, "report"))
    except json.JSONDecodeError as error:
        raise InputError(f"report {path} is not JSON: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise InputError(f"report {path} has no figures section")
    values = {}
    for figure in FIGURES:
        value = figures.get(figure)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise InputError(f"report {path} has no figure {figure}")
        values[figure] = float(value)
    return values


def listed(names):
    names = sorted(names)
    text = ", ".join(names[:LISTED_NAMES])
    return text + (f" and {len(names) - LISTED_NAMES} more" if len(names) > LISTED_NAMES else "")


# Clock network

def clock_network(netlist, graph, cells):
    """Clock cells and the clock port behind every clock pin."""
    roots = set()
    for name, cell_name in netlist.instances.items():
        cell = cells[cell_name]
        if SPARE.match(name) or not cell.clock_pins:
            continue
        for pin, net in graph.inputs[name]:
            if pin not in cell.clock_pins:
                continue
            seen = set()
            while net is not None and net not in seen:
                seen.add(net)
                driver = graph.driver.get(net, "")
                if driver is None:
                    roots.add(net)
                    break
                if not driver:
                    break
                driver_cell = cells[netlist.instances[driver]]
                if driver_cell.single_stage:
                    net = next((net for pin, net in graph.inputs[driver]), None)
                elif driver_cell.clock_gate:
                    net = next((net for pin, net in graph.inputs[driver] if pin in driver_cell.clock_pins), None)
                else:
                    break

    members = {}
    root_of = {}
    below = defaultdict(list)
    for root in sorted(roots):
        pending = [(root, None)]
        while pending:
            net, parent = pending.pop()
            for sink, pin in graph.sinks.get(net, ()):
                if sink is None or sink in members:
                    continue
                cell = cells[netlist.instances[sink]]
                passes = cell.single_stage or (cell.clock_gate and pin in cell.clock_pins)
                if passes and not SPARE.match(sink):
                    members[sink] = root
                    if parent:
                        below[parent].append(sink)
                    for output, output_net in graph.outputs[sink]:
                        pending.append((output_net, sink))
                else:
                    root_of.setdefault((sink, pin), root)
                    if parent:
                        below[parent].append(sink)
    return members, root_of, below


# Units

def named_unit(name, cell, top):
    if SPARE.match(name):
        return SPARE_UNIT
    if cell.physical:
        return PHYSICAL_UNIT
    parts = name.split(".")
    if len(parts) == 1:
        return f"{top} (own registers)" if cell.register else None
    if SPLIT_UNIT.match(parts[0]) and len(parts) > 2 and parts[1].startswith("u_"):
        unit = f"{parts[0]}.{parts[1]}"
        return f"{unit} SRAM" if cell.block else unit
    if SPLIT_UNIT.match(parts[0]):
        return f"{parts[0]} (own cells)"
    return parts[0]


def host(unit):
    """Bank of an SRAM row, so that the SRAM rows hold the macros alone."""
    return unit[:-len(" SRAM")] if unit.endswith(" SRAM") else unit


def best(votes):
    return min(votes.items(), key=lambda item: (-item[1], item[0]))[0]


def nearest(free, first_votes, neighbours):
    """Unit of the nearest named cell, searched level by level over the free cells."""
    label = {}
    frontier = []
    for name in free:
        votes = first_votes(name)
        if votes:
            label[name] = best(votes)
            frontier.append(name)
    while frontier:
        candidates = defaultdict(Counter)
        for name in frontier:
            for other in neighbours(name):
                if other in free and other not in label:
                    candidates[other][label[name]] += 1
        frontier = list(candidates)
        for name in frontier:
            label[name] = best(candidates[name])
    return label


def attribute(netlist, graph, cells, clock_members):
    units = {}
    for name, cell_name in netlist.instances.items():
        unit = named_unit(name, cells[cell_name], netlist.top)
        if unit:
            units[name] = unit
    free = {name for name in netlist.instances if name not in units and name not in clock_members}

    def named_sinks(name):
        return Counter(host(units[sink]) for sink, pin in graph.fanout(name)
                       if sink in units and units[sink] not in (SPARE_UNIT, PHYSICAL_UNIT))

    def named_drivers(name):
        return Counter(host(units[driver]) for driver in graph.fanin(name)
                       if driver in units and units[driver] not in (SPARE_UNIT, PHYSICAL_UNIT))

    forward = nearest(free, named_sinks, lambda name: graph.fanin(name))
    backward = nearest(free, named_drivers, lambda name: (sink for sink, pin in graph.fanout(name)))
    how = {}
    for name in free:
        if name in forward:
            units[name], how[name] = forward[name], "forward"
        elif name in backward:
            units[name], how[name] = backward[name], "backward"
        else:
            units[name], how[name] = UNATTRIBUTED, "none"
    return units, how


def clock_shares(clock_members, below, units):
    """Share of each unit in every unnamed clock cell, by the clock pins below it."""
    counts = {}

    def count(name):
        if name in counts:
            return counts[name]
        counts[name] = Counter()
        total = Counter()
        for sink in below.get(name, ()):
            if sink in clock_members:
                total += count(sink)
            else:
                total[host(units.get(sink, UNATTRIBUTED))] += 1
        counts[name] = total
        return total

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 10 * len(clock_members) + 1000))
    return {name: count(name) for name in clock_members}


# Tables

def table(headers, rows, numeric_from=1):
    widths = [max(len(str(row[column])) for row in [headers] + rows) for column in range(len(headers))]
    border = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).ljust(width) if column < numeric_from else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    return "\n".join([border, line(headers), border] + [line(row) for row in rows] + [border])


def literal(name):
    return f"``{name}``"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    return [textwrap.fill(text, 100, break_long_words=False, break_on_hyphens=False), ""]


def ratio(ours, theirs):
    return f"{(ours - theirs) / theirs * 100 if theirs else 0.0:+.3f}"


# Design

class Design:
    def __init__(self, args):
        self.signoff = Path(args.signoff)
        if not self.signoff.is_dir():
            raise InputError(f"sign-off folder {self.signoff} does not exist")
        self.figures = read_figures(self.signoff / "report.json")
        self.rows = read_instances(self.signoff / "power" / "instances.tsv")
        self.activity = read_activity(self.signoff / "activity" / "activity.tcl")
        self.cells = read_lefs(args.lef)
        self.netlist_path = Path(args.netlist)
        self.netlist = read_netlist(args.netlist, self.cells)
        self.graph = Graph(self.netlist, self.cells)
        self.total = sum(row[4] for row in self.rows.values())
        self.check_total()
        self.check_cells()
        self.clock_members, self.clock_root, self.below = clock_network(self.netlist, self.graph, self.cells)
        self.roots = sorted(set(self.clock_members.values()) | set(self.clock_root.values()))
        for root in self.roots:
            if self.activity.get(root, 0) <= 0:
                raise InputError(f"activity file has no toggle rate for the clock port {root}")
        self.registers = self.read_registers()

    def cell(self, name):
        return self.cells[self.rows[name][0]]

    def check_total(self):
        reported = self.figures["power_mw"] * 1e-3
        if reported <= 0 or abs(self.total - reported) > TOLERANCE * reported:
            raise InputError(f"instances add up to {mw(self.total)} mW, the report gives {mw(reported)} mW "
                             f"(more than {TOLERANCE:.1%} apart)")

    def check_cells(self):
        unknown = {row[0] for row in self.rows.values() if row[0] not in self.cells}
        if unknown:
            raise InputError(f"no LEF for the cells {listed(unknown)} of the power table")
        instances = self.netlist.instances
        only_table = [name for name in self.rows if name not in instances and not self.cell(name).physical]
        if only_table:
            raise InputError(f"{len(only_table)} instances of the power table are not in the netlist: "
                             f"{listed(only_table)}")
        only_netlist = [name for name in instances if name not in self.rows]
        if only_netlist:
            raise InputError(f"{len(only_netlist)} netlist instances have no power: {listed(only_netlist)}")
        changed = [name for name, cell in instances.items() if self.rows[name][0] != cell]
        if changed:
            raise InputError(f"{len(changed)} instances have another cell in the power table: {listed(changed)}")

    def read_registers(self):
        """Clock port, clock rate and data rate of every register that is not a spare."""
        registers = {}
        for name in self.rows:
            cell = self.cell(name)
            if not cell.register or SPARE.match(name):
                continue
            clock_pin = cell.clock_pins[0]
            root = self.clock_root.get((name, clock_pin))
            if root is None:
                raise InputError(f"register {name} is not clocked from a port through buffers and clock gates")
            if f"{name}.{clock_pin}" not in self.activity:
                raise InputError(f"activity file has no rate for {name}.{clock_pin}")
            data = [self.activity[f"{name}.{pin}"] for pin in cell.outputs if f"{name}.{pin}" in self.activity]
            if not data:
                raise InputError(f"activity file has no rate for the outputs of {name}")
            edges = self.activity[root]
            registers[name] = (root, self.activity[f"{name}.{clock_pin}"] / edges, data[0] / (edges / 2))
        return registers

    def kind(self, name):
        cell = self.cell(name)
        if cell.physical:
            return "fill and tap cells"
        if SPARE.match(name) or cell.tie:
            return "spare cells and ties"
        if cell.block:
            return "SRAMs"
        if name in self.clock_members:
            return "clock network"
        if cell.register:
            if COPY.search(name):
                return "register copies"
            if self.registers[name][1] >= UNGATED_SHARE:
                return "registers, ungated clock"
            return "registers, gated clock"
        if HOLD.match(name):
            return "hold buffers"
        if PORT_BUFFER.match(name):
            return "port buffers"
        if REPAIR.match(name):
            return "other repair cells"
        return "combinational logic"

    def behind_gate(self, name):
        cell = self.cell(name)
        net = next(net for pin, net in self.graph.inputs[name] if pin in cell.clock_pins)
        driver = self.graph.driver.get(net)
        while driver in self.clock_members and not self.cell(driver).clock_gate:
            driver = self.graph.driver.get(self.graph.inputs[driver][0][1])
        return driver in self.clock_members


def kind_power(design):
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, row in design.rows.items():
        entry = sums[design.kind(name)]
        entry[0] += 1
        for column in range(4):
            entry[column + 1] += row[column + 1]
    return sums


def unit_power(design):
    """Per unit: named cells, attributed cells, clock tree share, internal, switching, leakage, total."""
    units, how = attribute(design.netlist, design.graph, design.cells, design.clock_members)
    top = design.netlist.top
    named_clock = {name for name in design.clock_members if named_unit(name, design.cell(name), top)}
    shares = clock_shares(design.clock_members, design.below, units)
    sums = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0, 0.0])
    ways = defaultdict(lambda: [0, 0.0])
    for name, row in design.rows.items():
        if name in design.clock_members and name not in named_clock:
            split = shares[name]
            weight = sum(split.values())
            if not weight:
                split, weight = Counter({UNATTRIBUTED: 1}), 1
            for unit, count in split.items():
                entry = sums[unit]
                entry[2] += row[4] * count / weight
                for column in range(4):
                    entry[column + 3] += row[column + 1] * count / weight
            way = "none" if UNATTRIBUTED in split else "clock"
        else:
            unit = units.get(name, PHYSICAL_UNIT)
            if unit == PHYSICAL_UNIT:
                way = "physical"
            elif unit == SPARE_UNIT:
                way = "spare"
            else:
                way = how.get(name, "name")
            entry = sums[unit]
            entry[0 if way in ("name", "spare", "physical") else 1] += 1
            for column in range(4):
                entry[column + 3] += row[column + 1]
        ways[way][0] += 1
        ways[way][1] += row[4]
    return sums, ways


# Document

def introduction(design):
    title = f"Power breakdown of {design.signoff}"
    clocks = " and ".join(f"``{root}`` ({design.activity[root]:.6g} toggles per second)" for root in design.roots)
    text = (f"This page is generated by ``scripts/power_breakdown.py`` and is not edited by hand. "
            f"The power table of the sign-off folder is read together with the netlist "
            f"{literal(design.netlist_path)} of ``{design.netlist.top}``. "
            f"The clock ports are {clocks}. All power figures are in mW at the workload's activity.")
    return ["=" * len(title), title, "=" * len(title), ""] + paragraph(text)


def totals_section(design, kinds):
    rows = []
    for label, column, figure in (("total", 4, "power_mw"), ("internal", 1, "internal_power_mw"),
                                  ("switching", 2, "switching_power_mw"), ("leakage", 3, "leakage_power_mw")):
        ours = sum(row[column] for row in design.rows.values())
        theirs = design.figures[figure] * 1e-3
        rows.append([label, mw(ours), mw(theirs), ratio(ours, theirs)])

    sequential = sum(row[4] for name, row in design.rows.items() if design.cell(name).register)
    groups = (("clock network", kinds["clock network"][4], "clock_power_mw"),
              ("register cells, spares included", sequential, "sequential_power_mw"),
              ("SRAMs", kinds["SRAMs"][4], "macro_power_mw"))
    for label, ours, figure in groups:
        theirs = design.figures[figure] * 1e-3
        rows.append([label, mw(ours), mw(theirs), ratio(ours, theirs)])
    rest = design.total - sum(ours for label, ours, figure in groups)
    theirs = design.figures["combinational_power_mw"] * 1e-3
    rows.append(["all other cells", mw(rest), mw(theirs), ratio(rest, theirs)])

    lines = heading("Totals", "=")
    lines += [table(["figure", "instances", "report", "difference (%)"], rows), ""]
    lines += paragraph(f"The instances must add up to the report's total power within {TOLERANCE:.1%}. "
                       "The last four rows compare our kinds with the report's groups and are not checked.")
    return lines


def unit_label(unit):
    if unit in (SPARE_UNIT, PHYSICAL_UNIT, UNATTRIBUTED):
        return unit
    name, _, note = unit.partition(" ")
    return literal(name) + (f" {note}" if note else "")


def unit_section(design, sums):
    special = (SPARE_UNIT, PHYSICAL_UNIT, UNATTRIBUTED)
    groups = defaultdict(list)
    for unit in sums:
        if unit not in special:
            groups[re.match(r"[^. ]+", unit).group()].append(unit)
    first = ["u_iter1", "u_iter2", "u_obs_pipe", "u_ahb_regs", "u_settings_cdc", "u_clip_count",
             "u_stream_in", "u_reset_sync"]
    top = design.netlist.top
    ordered = [group for group in first if group in groups]
    ordered += sorted(set(groups) - set(first) - {top})
    ordered += [top] if top in groups else []
    parts = ["u_clipper", "u_tap_line", "u_bank0", "u_bank0 SRAM", "u_bank1", "u_bank1 SRAM",
             "u_delay_line", "u_subtract"]
    rank = {part: index for index, part in enumerate(parts)}

    def row(label, entry):
        return [label, str(entry[0]), str(entry[1])] + [mw(value) for value in entry[2:]] + \
               [f"{entry[6] / design.total * 100:.1f}"]

    def added(first, second):
        return [a + b for a, b in zip(first, second)]

    rows = []
    for group in ordered:
        if SPLIT_UNIT.match(group):
            members = sorted(groups[group], key=lambda unit: (unit.endswith("(own cells)"),
                                                              rank.get(unit[len(group) + 1:], len(parts)), unit))
            subtotal = [0] * 7
            for unit in members:
                rows.append(row(unit_label(unit), sums[unit]))
                subtotal = added(subtotal, sums[unit])
            rows.append(row(f"{literal(group)} total", subtotal))
        else:
            rows.extend(row(unit_label(unit), sums[unit]) for unit in sorted(groups[group]))
    rows.extend(row(unit, sums[unit]) for unit in special if unit in sums)
    grand = [0] * 7
    for entry in sums.values():
        grand = added(grand, entry)
    rows.append(row("all units", grand))

    lines = heading("Power by unit", "=")
    lines += paragraph(
        "A cell with a hierarchical name belongs to its unit, and the registers of the top level form a unit "
        "of their own. A cell without a hierarchical name goes to the unit of the nearest named cell that its "
        "output reaches through other unnamed cells (forward). When nothing named lies ahead, it goes to the "
        "unit of the nearest named cell that drives it (backward). A tie goes to the unit with more pins at "
        "that distance. The clock tree buffers are split over the units in proportion to the clock pins that "
        "each one drives through the tree, and the clock tree column gives that share of each unit's total. "
        "Named clock gates stay in their units. An SRAM row holds the macro alone, and the logic and clock "
        "buffers that serve it count in its bank.")
    lines += [table(["unit", "named cells", "attributed cells", "clock tree", "internal", "switching",
                     "leakage", "total", "share (%)"], rows), ""]
    lines += paragraph("A total row sums the rows above it and is not counted again in the last row.")
    return lines


def attribution_section(ways):
    labels = (("name", "by hierarchical name or as a top-level register"),
              ("forward", "forward to the nearest named cell"),
              ("backward", "backward to the nearest named driver"),
              ("clock", "clock tree, split by the clock pins below"),
              ("spare", "spare cells, in a row of their own"),
              ("physical", "fill and tap cells, in a row of their own"),
              ("none", UNATTRIBUTED))
    rows = [[text, str(ways[way][0]), mw(ways[way][1])] for way, text in labels]
    rows.append(["all cells", str(sum(entry[0] for entry in ways.values())),
                 mw(sum(entry[1] for entry in ways.values()))])
    return heading("Attribution", "-") + [table(["way", "cells", "total"], rows), ""]


def kind_section(design, sums):
    rows = []
    for kind in KINDS:
        entry = sums.get(kind, [0, 0.0, 0.0, 0.0, 0.0])
        rows.append([kind, str(entry[0])] + [mw(value) for value in entry[1:]] +
                    [f"{entry[4] / design.total * 100:.1f}"])
    grand = [sum(entry[column] for entry in sums.values()) for column in range(5)]
    rows.append(["all kinds", str(grand[0])] + [mw(value) for value in grand[1:]] + ["100.0"])

    gated = sum(1 for rates in design.registers.values() if rates[1] < UNGATED_SHARE)
    behind = sum(1 for name in design.registers if design.behind_gate(name))
    lines = heading("Power by kind", "=")
    lines += paragraph(
        f"A register is on an ungated clock when its clock pin toggles at least {UNGATED_SHARE:g} times as often "
        "as the clock port that drives it. Register copies are counted apart whatever their clock. The clock "
        "network holds the buffers and clock gates between the clock ports and the clock pins. The spare cells "
        "include the spare clock gates and flops.")
    lines += [table(["kind", "cells", "internal", "switching", "leakage", "total", "share (%)"], rows), ""]
    lines += paragraph(f"Of the {len(design.registers)} registers (copies included), {gated} have a clock pin "
                       f"below the threshold and {behind} are clocked through a clock gate in the netlist.")
    return lines


def bank_section(design):
    banks = defaultdict(lambda: [0, "", 0.0, 0.0, 0.0])
    for name, (root, clock_rate, data_rate) in design.registers.items():
        bank = BIT_INDEX.sub("", CELL_SUFFIX.sub("", COPY.sub("", name)))
        if COPY.search(name):
            bank += " (copies)"
        entry = banks[bank]
        entry[0] += 1
        entry[1] = root if entry[1] in ("", root) else "mixed"
        entry[2] += clock_rate
        entry[3] += data_rate
        entry[4] += design.rows[name][4]
    ranked = sorted(banks.items(), key=lambda item: (-item[1][4], item[0]))

    rows = []
    for bank, (count, root, clock_rate, data_rate, power) in ranked[:LISTED_BANKS]:
        rows.append([unit_label(bank), str(count), root if root == "mixed" else literal(root),
                     f"{clock_rate / count:.3f}", f"{data_rate / count:.3f}", mw(power)])
    rest = ranked[LISTED_BANKS:]
    if rest:
        rows.append([f"{len(rest)} other banks", str(sum(entry[0] for bank, entry in rest)), "", "", "",
                     mw(sum(entry[4] for bank, entry in rest))])
    rows.append(["all registers", str(len(design.registers)), "", "", "",
                 mw(sum(entry[4] for entry in banks.values()))])

    lines = heading("Register banks", "=")
    lines += paragraph(
        "A bank holds the registers that share a name once the bit indices and the synthesis suffix are "
        "removed. The clock rate is the toggle rate of the clock pin over that of its clock port (1.000 when "
        "clocked every cycle). The data rate counts the output's toggles per cycle of that clock. Both are "
        "averaged over the bank, and the power is that of the registers alone.")
    lines += [table(["bank", "cells", "clock", "clock rate", "data rate", "power"], rows), ""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off command")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist of the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    try:
        design = Design(args)
    except InputError as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        Path(args.out).unlink(missing_ok=True)
        return 1

    kinds = kind_power(design)
    units, ways = unit_power(design)
    lines = introduction(design)
    lines += totals_section(design, kinds)
    lines += unit_section(design, units)
    lines += attribution_section(ways)
    lines += kind_section(design, kinds)
    lines += bank_section(design)
    text = "\n".join(lines).rstrip() + "\n"

    print(text, end="")
    try:
        Path(args.out).write_text(text)
    except OSError as error:
        print(f"power_breakdown: error: cannot write {args.out}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
