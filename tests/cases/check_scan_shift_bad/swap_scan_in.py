#!/usr/bin/env python3
"""Swap the scan inputs of two neighbouring flops of one chain in a netlist."""

import argparse
import re


def flop_names(chains, chain, position):
    with open(chains) as handle:
        handle.readline()
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if int(fields[0]) == chain and int(fields[1]) in (position, position + 1):
                yield fields[2].replace("\\[", "[").replace("\\]", "]")


def scan_in_span(text, name):
    header = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", text)
    if not header:
        raise SystemExit(f"{name} not found in the netlist")
    end = text.index(");", header.end())
    pin = re.compile(r"\.SI\(([^)]*)\)").search(text, header.end(), end)
    if not pin:
        raise SystemExit(f"{name} has no SI pin")
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=10)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    first, second = (scan_in_span(text, name)
                     for name in flop_names(args.chains, args.chain, args.position))
    first_net = text[first[0]:first[1]]
    second_net = text[second[0]:second[1]]
    for (start, end), net in sorted([(first, second_net), (second, first_net)], reverse=True):
        text = text[:start] + net + text[end:]
    open(args.out, "w").write(text)
    print(f"chain {args.chain}: SI nets {first_net} and {second_net} swapped "
          f"at positions {args.position} and {args.position + 1}")


if __name__ == "__main__":
    main()
