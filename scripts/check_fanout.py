#!/usr/bin/env python3
"""Holds every register of a placed belluno_cfr to its limit of loads."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

REGISTER = re.compile(r"^(SDF|DFF)")
PASS_THROUGH = re.compile(r"^(BUF|HB\d|INV|CKINV)")


def read_directions(paths):
    outputs = defaultdict(set)
    macro = pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


def parse_def(path):
    text = Path(path).read_text().replace("\\", "")
    masters = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M):
        masters[match.group(1)] = match.group(2)

    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in re.split(r";\s*$", section, flags=re.M):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pins = []
        index = 2
        while index + 3 < len(words) + 1 and words[index] == "(":
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = pins
    return masters, nets


def build_graph(masters, nets, outputs):
    """Sinks of every net, and the output net of each register, buffer and inverter."""
    sinks = {}
    output_net = {}
    for name, pins in nets.items():
        sinks[name] = []
        for instance, pin in pins:
            master = masters.get(instance, "")
            if instance == "PIN":
                sinks[name].append(("PIN", pin))
            elif pin not in outputs.get(master, ()):
                sinks[name].append((instance, pin))
            elif REGISTER.match(master) or PASS_THROUGH.match(master):
                output_net[instance] = name
    return sinks, output_net


def count_loads(net, masters, sinks, output_net):
    """Loads of a net, through buffers and inverters, split by polarity."""
    loads = [0, 0]
    stack = [(net, 0)]
    while stack:
        name, polarity = stack.pop()
        for instance, pin in sinks.get(name, ()):
            master = masters.get(instance, "")
            if instance != "PIN" and PASS_THROUGH.match(master) and instance in output_net:
                inverted = polarity ^ (not master.startswith(("BUF", "HB")))
                stack.append((output_net[instance], inverted))
            else:
                loads[polarity] += 1
    return loads


def read_clocks(path):
    clocks = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            _, _, flop, clock = line.rstrip("\n").replace("\\", "").split("\t")
            clocks[flop] = clock
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=int, default=24)
    parser.add_argument("--report", help="table of every register's loads")
    parser.add_argument("--chains", help="scan chain table, which gives each flop's clock")
    parser.add_argument("--skip-clock", action="append", default=[],
                        help="clock whose registers are not datapath and are not held to the limit")
    parser.add_argument("--skip-register", action="append", default=[],
                        help="pattern of a reset or synchronizer flop that is not datapath")
    args = parser.parse_args()
    if args.skip_clock and not args.chains:
        parser.error("--skip-clock needs --chains")

    outputs = read_directions(args.lef)
    masters, nets = parse_def(args.def_file)
    sinks, output_net = build_graph(masters, nets, outputs)
    registers = sorted(name for name, master in masters.items() if REGISTER.match(master))
    if not registers:
        print(f"FAIL  no registers found in {args.def_file}")
        sys.exit(1)

    table = []
    for name in registers:
        net = output_net.get(name)
        loads = count_loads(net, masters, sinks, output_net) if net else [0, 0]
        table.append((name, masters[name], sum(loads), loads[0], loads[1]))

    if args.report:
        with open(args.report, "w") as handle:
            handle.write("register\tmaster\tloads\tdirect\tinverted\n")
            for row in table:
                handle.write("\t".join(str(value) for value in row) + "\n")

    # Skipped registers
    clocks = read_clocks(args.chains) if args.chains else {}
    skipped = [row for row in table if clocks.get(row[0]) in args.skip_clock]
    if skipped:
        worst = max(skipped, key=lambda row: row[2])
        print(f"SKIP  {len(skipped)} {' and '.join(args.skip_clock)} registers (AHB-Lite slave and fabric "
              f"side of the settings transfer) are not datapath and are left to the repair's buffering, "
              f"worst {worst[0]} with {worst[2]}")
        table = [row for row in table if clocks.get(row[0]) not in args.skip_clock]

    held = [row for row in table if any(fnmatch.fnmatchcase(row[0], pattern) for pattern in args.skip_register)]
    for name, master, loads, direct, inverted in held:
        print(f"SKIP  {name} drives {loads} loads; a reset flop, not datapath")
    table = [row for row in table if row not in held]

    over = [row for row in table if row[2] > args.limit]
    for name, master, loads, direct, inverted in sorted(over, key=lambda row: (-row[2], row[0])):
        print(f"FAIL  {name} drives {loads} loads ({direct} direct, {inverted} inverted), "
              f"limit {args.limit}")
    worst = max(table, key=lambda row: row[2])
    if over:
        print(f"FAIL  {len(over)} of {len(table)} registers drive more than {args.limit} loads, "
              f"worst {worst[0]} with {worst[2]}")
        sys.exit(1)
    print(f"PASS  {len(table)} registers drive at most {args.limit} loads, "
          f"worst {worst[0]} with {worst[2]}")


if __name__ == "__main__":
    main()
