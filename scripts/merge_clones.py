#!/usr/bin/env python3
"""Pairs register copies with their originals and writes the netlists for the clone proof."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

REGISTER = re.compile(r"^(SDF|DFF)")
BUFFER = re.compile(r"^(BUF|HB\d)")
MACRO = re.compile(r"^fakeregfile")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "SN", "CON", "H", "L")
CELL_SIZE = re.compile(r"^(.+?)x(p?\d+)[a-z]*_ASAP7_75t_[A-Z]+$")
COPY_NAME = re.compile(r"^(.+)_clone(\d+)$")
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
                   r"|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{},;.:]))")
PUNCTUATION = set("()[]{},;.:")
DECLARATIONS = ("input", "output", "inout", "wire")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


# Netlist reader
# Only what write_verilog gives is read: declarations and cell instances with named pins.
def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"unreadable text at line {line}: {text[position:position + 40]!r}")
        tokens.append(next(group for group in match.groups() if group is not None))
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected or 'more text'}, found {token!r} (token {self.index})")
        self.index += 1
        return token

    def until(self, stop):
        words = []
        while self.peek() != stop:
            words.append(self.take())
        self.take(stop)
        return words

    def connection(self):
        token = self.peek()
        if token == ")":
            return ""
        if token == "{":
            self.take("{")
            parts = [self.connection()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.connection())
            self.take("}")
            return "{" + ", ".join(part + " " if part.startswith("\\") else part for part in parts) + "}"
        word = self.take()
        if word in PUNCTUATION:
            raise NetlistError(f"unexpected {word!r} in a connection (token {self.index})")
        if self.peek() == "[":
            self.take("[")
            word += (" [" if word.startswith("\\") else "[") + "".join(self.until("]")) + "]"
        return word

    def instance(self, master):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            if pin in pins:
                raise NetlistError(f"instance {name} has the pin {pin} twice")
            self.take("(")
            pins[pin] = self.connection()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return Instance(master, name, pins)


def read_netlist(path):
    parser = Parser(tokenize(Path(path).read_text()))
    parser.take("module")
    top = parser.take()
    parser.take("(")
    ports = [word for word in parser.until(")") if word != ","]
    parser.take(";")
    declarations = []
    instances = []
    while parser.peek() != "endmodule":
        word = parser.take()
        if word in DECLARATIONS:
            declarations.append((word, parser.until(";")))
        elif word == "assign":
            raise NetlistError(f"{path}: an assign statement, which a placed netlist does not hold")
        else:
            instances.append(parser.instance(word))
    parser.take("endmodule")
    if parser.peek() is not None:
        raise NetlistError(f"{path}: text after endmodule")
    names = [instance.name for instance in instances]
    if len(set(names)) != len(names):
        raise NetlistError(f"{path}: an instance name is used twice")
    return {"top": top, "ports": ports, "declarations": declarations, "instances": instances}


def write_netlist(netlist, instances, path, dropped_nets=()):
    def word(token):
        return token + " " if token.startswith("\\") else token

    lines = [f"module {netlist['top']} ({', '.join(word(port) for port in netlist['ports'])});"]
    for kind, words in netlist["declarations"]:
        if kind == "wire" and len(words) == 1 and words[0] in dropped_nets:
            continue
        text = ""
        for token in words:
            text += token if token in ("[", "]", ":") else word(token)
            if token == "]":
                text += " "
        lines.append(f"  {kind} {text.strip()};")
    for instance in instances:
        pins = ",\n    ".join(f".{pin}({net} )" if "\\" in net else f".{pin}({net})"
                               for pin, net in instance.pins.items())
        lines.append(f"  {instance.master} {word(instance.name)} ({pins});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def cell_family(master):
    match = CELL_SIZE.match(master)
    return match.group(1) if match else master


def read_clone_list(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["register", "loads", "copies"]:
        raise NetlistError(f"{path}: the header is not register, loads, copies")
    copies = defaultdict(int)
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[2].isdigit():
            raise NetlistError(f"{path}, line {number}: unreadable row {line!r}")
        # The layout database escapes brackets in names.
        copies[re.sub(r"\\(.)", r"\1", fields[0])] += int(fields[2])
    return copies


# Pairing and structural checks
def pair_copies(placed, cloned, listed):
    faults = []
    placed_registers = {plain(instance.name) for instance in placed["instances"]
                        if REGISTER.match(instance.master)}
    registers = {plain(instance.name): instance for instance in cloned["instances"]
                 if REGISTER.match(instance.master)}

    # A copy of a copy is listed under the first copy's name, so each copy is traced back to a
    # register of the placed netlist.
    original_of = {}
    for register, count in listed.items():
        found = sorted(name for name in registers
                       if COPY_NAME.match(name) and COPY_NAME.match(name).group(1) == register)
        expected = sorted(f"{register}_clone{index}" for index in range(1, count + 1))
        if register not in registers:
            faults.append(f"{register}: listed as copied, but no register of the cloned netlist")
        if found != expected:
            faults.append(f"{register}: {count} copies listed, {len(found)} in the netlist")
        for name in found:
            original_of[name] = register
    for name in list(original_of):
        register = original_of[name]
        seen = {name}
        while register in original_of and register not in seen:
            seen.add(register)
            register = original_of[register]
        original_of[name] = register

    for name in sorted(set(registers) - placed_registers - set(original_of)):
        faults.append(f"{name}: a register of the cloned netlist that is neither placed nor a listed copy")
    for name in sorted(placed_registers - set(registers)):
        faults.append(f"{name}: a register of the placed netlist that the cloned netlist lacks")
    for name, register in sorted(original_of.items()):
        if register not in placed_registers:
            faults.append(f"{name}: its original {register} is no register of the placed netlist")
    return registers, original_of, faults


def build_drivers(instances):
    drivers = defaultdict(list)
    for instance in instances:
        for pin in OUTPUT_PINS:
            if instance.pins.get(pin):
                drivers[instance.pins[pin]].append(instance)
    return drivers


def buffer_root(net, drivers):
    seen = set()
    while len(drivers.get(net, [])) == 1 and BUFFER.match(drivers[net][0].master) and net not in seen:
        seen.add(net)
        net = drivers[net][0].pins.get("A", "")
    return net


def check_copies(cloned, registers, original_of, drivers):
    faults = []
    ports = set(cloned["ports"])
    for name, register in sorted(original_of.items()):
        copy = registers[name]
        original = registers.get(register)
        if original is None:
            continue
        if cell_family(copy.master) != cell_family(original.master):
            faults.append(f"{name}: cell {copy.master}, its original {original.master}")
        if set(copy.pins) != set(original.pins):
            faults.append(f"{name}: pins {sorted(copy.pins)}, its original {sorted(original.pins)}")
        clock = buffer_root(copy.pins.get("CLK", ""), drivers)
        if not clock or clock != buffer_root(original.pins.get("CLK", ""), drivers):
            faults.append(f"{name}: clock {copy.pins.get('CLK')!r}, "
                          f"its original {original.pins.get('CLK')!r}")
        output = copy.pins.get("QN", "")
        if not output or not original.pins.get("QN") or output.split("[")[0] in ports:
            faults.append(f"{name}: output net {output!r} cannot be merged into {original.pins.get('QN')!r}")
        elif len(drivers.get(output, [])) != 1:
            faults.append(f"{name}: output net {output} has {len(drivers.get(output, []))} drivers")
    return faults


# Levels
# The level only picks which pairs a step may take as equal. Every step is proved on its own,
# so a wrong level makes a step fail and never lets a fault through.
def assign_levels(registers, original_of, drivers):
    copy_by_net = {registers[name].pins["QN"]: name for name in original_of}

    def copies_read(net):
        found = set()
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in copy_by_net:
                found.add(copy_by_net[net])
                continue
            for instance in drivers.get(net, []):
                if REGISTER.match(instance.master) or MACRO.match(instance.master):
                    continue
                stack.extend(value for pin, value in instance.pins.items() if pin not in OUTPUT_PINS)
        return found

    reads = {}
    for name, register in original_of.items():
        copy_data = registers[name].pins.get("D", "")
        original_data = registers[register].pins.get("D", "")
        if buffer_root(copy_data, drivers) == buffer_root(original_data, drivers):
            reads[name] = set()
        else:
            reads[name] = copies_read(copy_data) | copies_read(original_data)

    def reaches_itself(name):
        seen = set()
        stack = list(reads[name])
        while stack:
            other = stack.pop()
            if other == name:
                return True
            if other not in seen:
                seen.add(other)
                stack.extend(reads[other])
        return False

    # Copies that read each other in a loop must be equal from any state, so they stay at level 1.
    looped = sorted(name for name in original_of if reaches_itself(name))
    levels = {name: 1 for name in looped}

    def level(name):
        if name not in levels:
            levels[name] = 1 + max((level(other) for other in reads[name]), default=0)
        return levels[name]

    for name in original_of:
        level(name)
    return levels, looped


# Netlists for the proof
def merge(instances, merged, registers, original_of):
    """Drops the copies in merged and moves their loads onto their original's output."""
    into = {registers[name].pins["QN"]: registers[original_of[name]].pins["QN"] for name in merged}
    result = []
    for instance in instances:
        if plain(instance.name) in merged:
            continue
        if any(net in into for net in instance.pins.values()):
            pins = {pin: into.get(net, net) for pin, net in instance.pins.items()}
            instance = Instance(instance.master, instance.name, pins)
        result.append(instance)
    return result, set(into)


def rebuild(instances, rebuilt, registers, original_of):
    """Rebuilds each copy in rebuilt as its original's cell on its original's input nets."""
    result = []
    for instance in instances:
        if plain(instance.name) in rebuilt:
            original = registers[original_of[plain(instance.name)]]
            instance = Instance(original.master, instance.name, dict(original.pins, QN=instance.pins["QN"]))
        result.append(instance)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--placed", required=True)
    parser.add_argument("--cloned", required=True)
    parser.add_argument("--clones", required=True, help="clones.tsv of the cloning stage")
    parser.add_argument("--out", required=True, help="folder for the netlists and the table of pairs")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        placed = read_netlist(args.placed)
        cloned = read_netlist(args.cloned)
        listed = read_clone_list(args.clones)
    except NetlistError as error:
        print(f"FAIL  {error}")
        return 1

    registers, original_of, faults = pair_copies(placed, cloned, listed)
    drivers = build_drivers(cloned["instances"])
    if not faults:
        faults = check_copies(cloned, registers, original_of, drivers)
    if faults:
        for fault in faults:
            print(f"FAIL  {fault}")
        print(f"FAIL  {len(faults)} faults in the pairing of copies")
        return 1

    levels, looped = assign_levels(registers, original_of, drivers)
    for name in looped:
        print(f"NOTE  {name} reads copies in a loop, so it is proved at level 1")
    top_level = max(levels.values(), default=0)

    instances, dropped = merge(cloned["instances"], set(original_of), registers, original_of)
    write_netlist(cloned, instances, out / "merged.v", dropped)
    for level in range(1, top_level + 1):
        lower = {name for name in original_of if levels[name] < level}
        current = {name for name in original_of if levels[name] == level}
        instances, dropped = merge(cloned["instances"], lower, registers, original_of)
        write_netlist(cloned, instances, out / f"level{level}.cloned.v", dropped)
        twins = rebuild(instances, current, registers, original_of)
        write_netlist(cloned, twins, out / f"level{level}.twin.v", dropped)

    with open(out / "pairs.tsv", "w") as table:
        table.write("copy\toriginal\tcell\tclock\tlevel\n")
        for name, register in sorted(original_of.items()):
            clock = buffer_root(registers[name].pins["CLK"], drivers)
            table.write(f"{name}\t{register}\t{registers[name].master}\t{clock}\t{levels[name]}\n")
    (out / "levels").write_text(f"{top_level}\n")

    clocks = defaultdict(set)
    for name in original_of:
        clocks[levels[name]].add(buffer_root(registers[name].pins["CLK"], drivers))
    for level in range(1, top_level + 1):
        count = sum(1 for name in original_of if levels[name] == level)
        print(f"level {level}: {count} copies on {len(clocks[level])} clock nets")
    print(f"PASS  {len(original_of)} copies of {len(set(original_of.values()))} registers paired "
          f"by cell family, clock and pins, in {top_level} levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
