#!/usr/bin/env python3
"""Cells, pins and ports of the synthesized patch netlist, as tables for the ECO stage."""

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|wire)\s*(\[(\d+):(\d+)\])?\s*([^;]+);")
CELL = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*$")
PIN = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?\s*$")


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if int(msb) >= int(lsb) else 1
    return [f"{name}[{index}]" for index in range(int(msb), int(lsb) + step, step)]


def parse(path):
    ports, cells = [], []
    widths = {}
    cell = None
    in_header = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.lstrip().startswith("module"):
                in_header = True
            if in_header:
                in_header = not line.rstrip().endswith(");")
                continue
            if line.lstrip().startswith(("/*", "//", "endmodule")) or not line.strip():
                continue
            match = DECLARATION.match(line)
            if match and cell is None:
                kind, _, msb, lsb, names = match.groups()
                for name in (name.strip() for name in names.split(",")):
                    widths[name] = (msb, lsb)
                    if kind != "wire":
                        ports.extend((bit, kind) for bit in bits(name, msb, lsb))
                continue
            if line.strip().startswith("assign"):
                sys.exit(f"{path}:{number}: assign statements are not handled: {line.strip()}")
            match = CELL.match(line)
            if match and cell is None:
                cell = (match.group(2).lstrip("\\"), match.group(1), [])
                continue
            match = PIN.match(line)
            if match and cell is not None:
                net = match.group(2).strip()
                if not net:
                    continue
                if net.startswith("{") or "'" in net:
                    sys.exit(f"{path}:{number}: constant or concatenated connection: {line.strip()}")
                cell[2].append((match.group(1), net.lstrip("\\").strip()))
                continue
            if line.strip() == ");" and cell is not None:
                cells.append(cell)
                cell = None
                continue
            if line.strip().startswith(("wire", "input", "output")):
                continue
            sys.exit(f"{path}:{number}: line not understood: {line.rstrip()}")
    if cell is not None:
        sys.exit(f"{path}: cell {cell[0]} is not closed")
    return ports, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="folder for ports.tsv and pins.tsv")
    args = parser.parse_args()

    ports, cells = parse(args.netlist)
    if not cells:
        sys.exit(f"{args.netlist}: no cells")
    with open(f"{args.out}/ports.tsv", "w") as handle:
        for bit, kind in ports:
            handle.write(f"{bit}\t{kind}\n")
    with open(f"{args.out}/pins.tsv", "w") as handle:
        for name, master, pins in cells:
            for pin, net in pins:
                handle.write(f"{name}\t{master}\t{pin}\t{net}\n")
    flops = sum(1 for _, master, _ in cells if master.startswith("DFF"))
    print(f"patch netlist: {len(cells)} cells, {flops} flops, {len(ports)} port bits")


if __name__ == "__main__":
    main()
