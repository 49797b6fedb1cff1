#!/usr/bin/env python3
"""Copy of a netlist without its spare cells, for proofs.

A spare is removed only when its outputs are open and its inputs sit on its
cluster's tie net alone, so that the copy has exactly the function of the
netlist.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.netlist).read()
instance = re.compile(r"^ (\S+) (spare_c(\d+)_\w+) \((.*?)\);\n", re.M | re.S)
spares = list(instance.finditer(text))
if not spares:
    sys.exit("strip_spares: the netlist has no spare cell")

tie_nets = set()
for match in spares:
    cell, name, cluster, pins = match.groups()
    tie = f"spare_c{cluster}_low"
    for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", pins):
        if name.endswith("_tie"):
            if not (cell.startswith("TIELO") and pin == "L" and net == tie):
                sys.exit(f"strip_spares: tie cell {name} drives {net} from {pin}, not {tie}")
        elif net != tie:
            sys.exit(f"strip_spares: {name}/{pin} is on {net}, not on its tie net {tie}")
    tie_nets.add(tie)

kept = instance.sub("", text)
for net in sorted(tie_nets):
    if re.search(rf"\b{net}\b", kept.replace(f"wire {net};", "")):
        sys.exit(f"strip_spares: {net} reaches a cell that is not a spare")
    kept = kept.replace(f" wire {net};\n", "")
open(args.out, "w").write(kept)
print(f"strip_spares: {len(spares)} spare and tie cells on {len(tie_nets)} tie nets removed")
