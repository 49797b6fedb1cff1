#!/usr/bin/env python3
"""Scan chain order of belluno_cfr from the first global placement."""

import argparse
import csv
import math
import re

CLOCK_CHAINS = 7
SYNC_FIRST_STAGE = re.compile(r"sync_stage1_q")


def read_flops(path):
    flops, ports = [], {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            point = (float(row["x"]), float(row["y"]))
            if row["kind"] == "port":
                ports[row["name"]] = point
            else:
                flops.append((row["name"], point, row["clock"]))
    return flops, ports


def nearest_walk(flops, start):
    left = list(flops)
    order = []
    here = start
    while left:
        index = min(range(len(left)), key=lambda i: math.dist(here, left[i][1]))
        flop = left.pop(index)
        order.append(flop)
        here = flop[1]
    # A chain must not end on a synchronizer's first stage, whose output
    # would then reach scan_out through no further flop.
    for index in range(len(order) - 1, -1, -1):
        if not SYNC_FIRST_STAGE.search(order[index][0]):
            order.append(order.pop(index))
            break
    return order


def plan(flops, ports):
    domains = {clock for _, _, clock in flops}
    unknown = domains - {"clk", "hclk"}
    if unknown:
        names = [name for name, _, clock in flops if clock in unknown][:5]
        raise SystemExit(f"flops on no known clock ({', '.join(sorted(unknown))}): {names}")

    chains = [nearest_walk([f for f in flops if f[2] == "hclk"], ports["scan_in[0]"])]

    # Clock-domain chains take bands of equal count from south to north, and
    # scan_in[1] sits furthest south on the west edge.
    compute = sorted((f for f in flops if f[2] == "clk"), key=lambda f: (f[1][1], f[1][0]))
    base, extra = divmod(len(compute), CLOCK_CHAINS)
    first = 0
    for chain in range(1, CLOCK_CHAINS + 1):
        count = base + (1 if chain <= extra else 0)
        band = compute[first:first + count]
        first += count
        chains.append(nearest_walk(band, ports[f"scan_in[{chain}]"]))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flops", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flops, ports = read_flops(args.flops)
    chains = plan(flops, ports)
    with open(args.out, "w") as handle:
        handle.write("chain\tposition\tflop\tclock\n")
        for chain, order in enumerate(chains):
            for position, (name, _, clock) in enumerate(order):
                handle.write(f"{chain}\t{position}\t{name}\t{clock}\n")
    for chain, order in enumerate(chains):
        length = sum(math.dist(a[1], b[1]) for a, b in zip(order, order[1:]))
        print(f"chain {chain}: {len(order)} flops, {length:.0f} um between flops")


if __name__ == "__main__":
    main()
