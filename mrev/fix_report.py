#!/usr/bin/env python3
"""Wiring of a metal fix: the patched nets' wire before and after, and each used spare's reach."""

import argparse
import re
import sys


def fail(text):
    sys.exit(f"fix_report: {text}")


def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;$", text, re.M)
    end = text.find(f"\nEND {name}", start.end() if start else 0)
    if not start or end < 0:
        fail(f"{path} has no {name} section")
    return text[start.end():end]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")
    scale = float(units.group(1))
    places = {}
    for entry in section(text, "COMPONENTS", path).split(";"):
        name = re.search(r"- (\S+) \S+", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if name and place:
            places[name.group(1).replace("\\", "")] = (int(place.group(1)) / scale, int(place.group(2)) / scale)
    nets = {}
    for entry in re.split(r"(?m)^(?=    - )", section(text, "NETS", path)):
        if not entry.strip():
            continue
        name = entry.split()[1].replace("\\", "")
        nets[name] = (entry, scale)
    return places, nets


def wire_length(entry, scale):
    """Sum of the wire segments of a routed net, in um; vias count nothing."""
    total = 0.0
    for statement in re.findall(r"(?:ROUTED|NEW) \S+(.*?)(?=\n\s+(?:NEW|\+|;)|;)", entry, re.S):
        points = []
        last = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
            if last is None:
                point = (float(x), float(y))
            else:
                point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
            points.append(point)
            last = point
        for first, second in zip(points, points[1:]):
            total += abs(first[0] - second[0]) + abs(first[1] - second[1])
    return total / scale


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--patch", required=True)
parser.add_argument("--base", required=True, help="DEF before the fix")
parser.add_argument("--fixed", required=True, help="DEF after the fix")
parser.add_argument("--report", required=True)
args = parser.parse_args()

rows = []
for line in open(args.patch):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.rstrip("\n").split("\t")
    if len(fields) != 4:
        fail(f"patch line not understood: {line.strip()}")
    rows.append(fields)
if not rows:
    fail("the patch moves no pin")

base_places, base_nets = read_def(args.base)
fixed_places, fixed_nets = read_def(args.fixed)
changed = sorted({net for row in rows for net in row[2:] if net != "-"})

lines = ["Patched nets: wire in um (vias left out)", "",
         f"{'net':<24}{'before':>10}{'after':>10}{'added':>10}"]
total_before = total_after = 0.0
for net in changed:
    if net not in fixed_nets:
        fail(f"net {net} is not in {args.fixed}")
    after = wire_length(*fixed_nets[net])
    before = wire_length(*base_nets[net]) if net in base_nets else 0.0
    total_before += before
    total_after += after
    lines.append(f"{net:<24}{before:>10.2f}{after:>10.2f}{after - before:>10.2f}")
lines.append(f"{'total, ' + str(len(changed)) + ' nets':<24}{total_before:>10.2f}{total_after:>10.2f}"
             f"{total_after - total_before:>10.2f}")

lines += ["", "Used spares: distance from the spare to each cell on its new nets, cell origins, um", ""]
for spare in sorted({row[0] for row in rows if row[0].startswith("spare_")}):
    if spare not in fixed_places:
        fail(f"spare {spare} is not placed in {args.fixed}")
    if fixed_places[spare] != base_places.get(spare):
        fail(f"spare {spare} moved")
    x, y = fixed_places[spare]
    for _, pin, _, net in (row for row in rows if row[0] == spare):
        others = [name for name in re.findall(r"\( (\S+) \S+ \)", fixed_nets[net][0])
                  if name.replace("\\", "") not in (spare, "PIN")]
        reach = ", ".join(f"{name.replace(chr(92), '')} {abs(fixed_places[name.replace(chr(92), '')][0] - x) + abs(fixed_places[name.replace(chr(92), '')][1] - y):.1f}"
                          for name in others if name.replace("\\", "") in fixed_places)
        lines.append(f"{spare}/{pin} on {net}: {reach}")

open(args.report, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
