#!/usr/bin/env python3
"""Copies of a spared DEF with pins moved between nets, and bad copies for the spare report."""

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


# Moving pins between nets

def read_patch(path):
    moves = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not all(fields):
                fail(f"{path} line {number} is not instance, pin, old net, new net: {line.strip()!r}")
            moves.append(tuple(fields))
    if not moves:
        fail(f"{path} moves no pin")
    return moves


def split_nets(text):
    header = re.search(r"^NETS (\d+) ;\n", text, re.M)
    if not header:
        fail("no NETS section")
    end = text.find("\nEND NETS", header.end())
    if end < 0:
        fail("no END NETS")
    body = text[header.end():end + 1]
    starts = [match.start() for match in re.finditer(r"^    - ", body, re.M)]
    if not starts or starts[0] != 0:
        fail("NETS section does not begin with a net")
    entries = {}
    for start, stop in zip(starts, starts[1:] + [len(body)]):
        entry = body[start:stop]
        entries[entry.split(None, 2)[1]] = entry
    if len(entries) != int(header.group(1)):
        fail(f"NETS declares {header.group(1)} nets, {len(entries)} found")
    return text[:header.start()], text[end + 1:], entries


def connections(entry):
    # A net's connections come before its first option. None of them holds a
    # plus sign here, since the layouts carry no SYNTHESIZED connection.
    head = entry.split("+", 1)[0] if "+" in entry else entry.split(";", 1)[0]
    return head, re.findall(r"\( (\S+) (\S+) \)", head)


def move_pins(text, moves):
    before, after, entries = split_nets(text)
    start = before.find("\nCOMPONENTS ")
    end = before.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        fail("no COMPONENTS section")
    components = set(re.findall(r"^    - (\S+) ", before[start:end], re.M))
    pin_net = {}
    for net, entry in entries.items():
        for connection in connections(entry)[1]:
            pin_net[connection] = net
    created = []
    for instance, pin, old, new in moves:
        if instance not in components:
            fail(f"{instance} is not a component")
        current = pin_net.get((instance, pin), "-")
        if current != old:
            fail(f"{instance}/{pin} is on {current}, not on {old}")
        if old == new:
            fail(f"{instance}/{pin} moves from {old} onto the same net")
        connection = f"( {instance} {pin} )"
        if old != "-":
            entry = entries[old]
            head, pins = connections(entry)
            if pins.count((instance, pin)) != 1 or head.count(connection) != 1:
                fail(f"{connection} is not once on the net {old}")
            where = head.index(connection)
            entries[old] = entry[:where] + entry[where + len(connection):].lstrip(" ")
            del pin_net[instance, pin]
            if len(pins) == 1:
                print(f"make_bad_def: net {old} is left with no pin")
        if new != "-":
            if new not in entries:
                entries[new] = f"    - {new} + USE SIGNAL ;\n"
                created.append(new)
            entry = entries[new]
            head = connections(entry)[0]
            where = head.rfind(")") + 1 if connections(entry)[1] else len(f"    - {new}")
            entries[new] = f"{entry[:where]} {connection}{entry[where:]}"
            pin_net[instance, pin] = new
        print(f"make_bad_def: {instance}/{pin} moved from {old} to {new}")
    print(f"make_bad_def: {len(moves)} pin{'s' if len(moves) > 1 else ''} moved, "
          f"{len(created)} net{'s' if len(created) != 1 else ''} created")
    return before + f"NETS {len(entries)} ;\n" + "".join(entries.values()) + after


def current_net(text, instance, pin):
    entries = split_nets(text)[2]
    for net, entry in entries.items():
        if (instance, pin) in connections(entry)[1]:
            return net
    fail(f"{instance}/{pin} is on no net")


def tie_input(text, instance, pin):
    cluster = re.match(r"spare_c\d+", instance)
    if not cluster:
        fail(f"{instance} is not a spare")
    return move_pins(text, [(instance, pin, current_net(text, instance, pin), f"{cluster.group(0)}_low")])


def open_output(text, instance, pin):
    return move_pins(text, [(instance, pin, current_net(text, instance, pin), "-")])


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--out", required=True)
group = parser.add_mutually_exclusive_group(required=True)
group.add_argument("--float-pin", nargs=2, metavar=("INSTANCE", "PIN"))
group.add_argument("--remove-cluster", nargs="*", metavar="CLUSTER",
                   help="clusters to take away (spare_cNN or cNN), by default the one nearest the middle of the core")
group.add_argument("--patch", metavar="TABLE", help="pins to move: instance, pin, old net, new net (- for none)")
group.add_argument("--move", nargs=4, action="append", metavar=("INSTANCE", "PIN", "OLD", "NEW"),
                   help="one pin to move, as a line of a patch table; may be repeated")
group.add_argument("--tie-input", nargs=2, metavar=("INSTANCE", "PIN"),
                   help="put an input of a used spare back on its cluster's tie net")
group.add_argument("--open-output", nargs=2, metavar=("INSTANCE", "PIN"), help="take a used spare's output off its net")
args = parser.parse_args()

text = open(args.def_path).read()
if args.float_pin:
    text = float_pin(text, args.float_pin)
    print(f"make_bad_def: {args.float_pin[0]}/{args.float_pin[1]} left floating")
elif args.patch:
    text = move_pins(text, read_patch(args.patch))
elif args.move:
    text = move_pins(text, [tuple(move) for move in args.move])
elif args.tie_input:
    text = tie_input(text, *args.tie_input)
elif args.open_output:
    text = open_output(text, *args.open_output)
else:
    clusters = []
    for name in args.remove_cluster or [middle_cluster(text)]:
        match = re.fullmatch(r"(?:spare_)?c(\d+)", name)
        if not match:
            fail(f"{name} is not a cluster name like spare_c45 or c45")
        clusters.append(f"spare_c{match.group(1)}")
    if len(set(clusters)) != len(clusters):
        fail(f"a cluster is named twice in {' '.join(clusters)}")
    for cluster in clusters:
        text = remove_cluster(text, cluster)
with open(args.out, "w") as out:
    out.write(text)
