#!/usr/bin/env python3
"""Turn a failed tie route into places to avoid or nets to free for the next try."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--plan", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--drc", required=True)
parser.add_argument("--blocked", required=True)
parser.add_argument("--free", required=True)
args = parser.parse_args()

places = {}
for line in open(args.plan):
    if not line.startswith("#"):
        fields = line.split("\t")
        places[fields[1]] = (fields[3], fields[4])

# Pins that the router could not reach move the spare
log = open(args.log).read()
unreached = sorted(set(re.findall(r"No access point for (spare_c\d+_\w+?)/", log)))
if unreached:
    with open(args.blocked, "a") as blocked:
        for name in unreached:
            if name not in places:
                sys.exit(f"route_faults: {name} is not in the plan")
            blocked.write(f"{name} {places[name][0]} {places[name][1]}\n")
    print(f"route_faults: {len(unreached)} spares leave places whose pins the router could not reach: {' '.join(unreached)}")
    sys.exit(0)

# Held nets in a violation are freed
try:
    report = open(args.drc).read()
except OSError:
    sys.exit("route_faults: the route failed and left no violation report")
held = sorted(set(name for name in re.findall(r"net:(\S+)", report) if not re.fullmatch(r"spare_c\d+_low", name)))
if not held:
    sys.exit("route_faults: the route failed, and no held net is in its violations")
try:
    known = set(open(args.free).read().split())
except OSError:
    known = set()
new = [name for name in held if name not in known]
if not new:
    sys.exit(f"route_faults: the violations stay with the nets already freed: {' '.join(held[:20])}")
with open(args.free, "a") as free:
    for name in new:
        free.write(name + "\n")
print(f"route_faults: {len(new)} held nets in violations are freed: {' '.join(new[:20])}")
