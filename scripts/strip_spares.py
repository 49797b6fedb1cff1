#!/usr/bin/env python3
"""Copy of a netlist without its spare cells, for proofs.

A spare is removed only when its outputs are open and its inputs sit on its
cluster's tie net alone, so that the copy has exactly the function of the
netlist. With --keep-used, a spare that a metal fix has wired into the design
(no pin left on a tie net) stays in the copy as an ordinary gate.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--keep-used", action="store_true", help="keep spares whose pins are all off the tie nets")
args = parser.parse_args()

OUTPUTS = {"Y", "QN", "GCLK"}

text = open(args.netlist).read()
instance = re.compile(r"^ (\S+) (spare_c(\d+)_\w+) \((.*?)\);\n", re.M | re.S)
spares = list(instance.finditer(text))
if not spares:
    sys.exit("strip_spares: the netlist has no spare cell")

tie_nets = set()
used = []
for match in spares:
    cell, name, cluster, pins = match.groups()
    tie = f"spare_c{cluster}_low"
    connections = re.findall(r"\.(\w+)\(([^)]*)\)", pins)
    if args.keep_used and not name.endswith("_tie") and connections \
            and not any(re.fullmatch(r"spare_c\d+_low", net) for _, net in connections):
        if not any(pin in OUTPUTS and net.strip() for pin, net in connections):
            sys.exit(f"strip_spares: {name} is wired in, but its output is open")
        used.append(match)
        continue
    for pin, net in connections:
        if name.endswith("_tie"):
            if not (cell.startswith("TIELO") and pin == "L" and net == tie):
                sys.exit(f"strip_spares: tie cell {name} drives {net} from {pin}, not {tie}")
        elif net != tie:
            sys.exit(f"strip_spares: {name}/{pin} is on {net}, not on its tie net {tie}")
    tie_nets.add(tie)

used_names = {match.group(2) for match in used}
kept = instance.sub(lambda match: match.group(0) if match.group(2) in used_names else "", text)
for net in sorted(tie_nets):
    if re.search(rf"\b{net}\b", kept.replace(f"wire {net};", "")):
        sys.exit(f"strip_spares: {net} reaches a cell that is not a spare")
    kept = kept.replace(f" wire {net};\n", "")
open(args.out, "w").write(kept)
removed = len(spares) - len(used)
print(f"strip_spares: {removed} spare and tie cells on {len(tie_nets)} tie nets removed, {len(used)} wired spares kept")
