#!/usr/bin/env python3
"""Copy the wiring of the nets routed in a session of their own into the placed DEF.

By default those are the spares' tie nets and the freed nets; --nets names them instead.
"""

import argparse
import re
import sys


def net_entries(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[text.index("\n", start + 1) + 1:end + 1]
    entries = {}
    order = []
    for entry in re.split(r"(?m)^(?=    - )", body):
        if not entry.strip():
            continue
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    return start, end, entries, order


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--placed", required=True)
parser.add_argument("--routed", required=True)
group = parser.add_mutually_exclusive_group(required=True)
group.add_argument("--free", help="nets freed for the tie routing, beside the tie nets")
group.add_argument("--nets", help="every net to take, one name a line")
parser.add_argument("--out", required=True)
args = parser.parse_args()

placed = open(args.placed).read()
routed = open(args.routed).read()
start, end, placed_nets, order = net_entries(placed)
_, _, routed_nets, _ = net_entries(routed)

if args.nets:
    wanted = set(open(args.nets).read().split())
    if not wanted:
        sys.exit(f"splice_routes: {args.nets} names no net")
else:
    wanted = set(name for name in order if re.fullmatch(r"spare_c\d+_low", name))
    wanted |= set(open(args.free).read().split())
    if not any(re.fullmatch(r"spare_c\d+_low", name) for name in wanted):
        sys.exit("splice_routes: the placed DEF has no tie net")
for name in sorted(wanted):
    if name not in placed_nets:
        sys.exit(f"splice_routes: net {name} is not in the placed DEF")
    if name not in routed_nets or "ROUTED" not in routed_nets[name]:
        sys.exit(f"splice_routes: net {name} has no wiring in the routed DEF")
    placed_nets[name] = routed_nets[name]

header = placed[start:placed.index("\n", start + 1) + 1]
body = "".join(placed_nets[name] for name in order)
with open(args.out, "w") as out:
    out.write(placed[:start] + header + body + placed[end + 1:])
print(f"splice_routes: {len(wanted)} nets take the new wiring")
