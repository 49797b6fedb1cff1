#!/usr/bin/env python3
"""Bad copies of a spared DEF: one spare input left floating, or one cluster taken away."""

import argparse
import re
import sys


def fail(text):
    sys.exit(f"make_bad_def: {text}")


def net_span(text, net):
    nets = re.search(r"^NETS \d+ ;$", text, re.M)
    if not nets:
        fail("no NETS section")
    match = re.compile(rf"^    - {re.escape(net)} .*?;\n", re.M | re.S).search(text, nets.end())
    if not match:
        fail(f"no net {net}")
    return match.span()


def recount(text, name, change):
    match = re.search(rf"^{name} (\d+) ;", text, re.M)
    if not match:
        fail(f"no {name} section")
    return text[:match.start(1)] + str(int(match.group(1)) + change) + text[match.end(1):]


def float_pin(text, pin):
    instance, name = pin
    cluster = re.match(r"spare_c\d+", instance)
    if not cluster:
        fail(f"{instance} is not a spare")
    start, end = net_span(text, f"{cluster.group(0)}_low")
    entry = text[start:end]
    connection = f"( {instance} {name} )"
    if entry.count(connection) != 1:
        fail(f"{connection} is not once on the tie net")
    return text[:start] + entry.replace(connection, "", 1) + text[end:]


def middle_cluster(text):
    rows = [(int(x), int(y), int(count) * int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    if not rows:
        fail("no rows")
    middle_x = (min(x for x, y, width in rows) + max(x + width for x, y, width in rows)) / 2
    middle_y = (min(y for x, y, width in rows) + max(y for x, y, width in rows)) / 2
    places = {}
    for cluster, x, y in re.findall(r"^    - (spare_c\d+)_\S+ \S+ .*?\( (\d+) (\d+) \)", text, re.M):
        places.setdefault(cluster, []).append((int(x), int(y)))
    if not places:
        fail("no spare clusters")

    def distance(cluster):
        points = places[cluster]
        return abs(sum(x for x, y in points) / len(points) - middle_x) + abs(sum(y for x, y in points) / len(points) - middle_y)

    return min(places, key=distance)


def remove_cluster(text, cluster):
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        fail("no COMPONENTS section")
    components, removed = re.subn(rf"^    - {cluster}_\S+ [^;]*;\n", "", text[start:end], flags=re.M)
    text = text[:start] + components + text[end:]
    if removed == 0:
        fail(f"no components of {cluster}")
    start, end = net_span(text, f"{cluster}_low")
    text = text[:start] + text[end:]
    if re.search(rf"\b{cluster}_", text):
        fail(f"{cluster} is still named after its components and tie net went")
    print(f"make_bad_def: {cluster} taken away, {removed} components and its tie net")
    return recount(recount(text, "COMPONENTS", -removed), "NETS", -1)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--out", required=True)
group = parser.add_mutually_exclusive_group(required=True)
group.add_argument("--float-pin", nargs=2, metavar=("INSTANCE", "PIN"))
group.add_argument("--remove-cluster", nargs="?", const="middle", metavar="CLUSTER",
                   help="cluster to take away, by default the one nearest the middle of the core")
args = parser.parse_args()

text = open(args.def_path).read()
if args.float_pin:
    text = float_pin(text, args.float_pin)
    print(f"make_bad_def: {args.float_pin[0]}/{args.float_pin[1]} left floating")
else:
    cluster = middle_cluster(text) if args.remove_cluster == "middle" else args.remove_cluster
    text = remove_cluster(text, cluster)
with open(args.out, "w") as out:
    out.write(text)
