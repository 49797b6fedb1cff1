#!/usr/bin/env python3
"""Share of SLVT cells in a netlist or DEF, physical-only cells left out."""

import argparse
import collections
import re
import sys
from pathlib import Path

VERILOG_CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S")
DEF_CELL = re.compile(r"^\s*-\s+\S+\s+(\w+_ASAP7_75t_(?:R|L|SL))\b")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)", re.IGNORECASE)


def count_cells(path):
    pattern = DEF_CELL if path.suffix == ".def" else VERILOG_CELL
    counts = collections.Counter()
    skipped = 0
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if not match:
                continue
            cell = match.group(1)
            if PHYSICAL_ONLY.match(cell):
                skipped += 1
            else:
                counts[cell.rsplit("_", 1)[1]] += 1
    return counts, skipped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    if not args.netlist.is_file():
        print(f"FAIL  {args.netlist} is missing")
        return 1
    counts, skipped = count_cells(args.netlist)
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL  no ASAP7 standard cells in {args.netlist}")
        return 1

    share = 100.0 * counts["SL"] / total
    print(f"{args.netlist}: {total} standard cells ({skipped} fill, tap and decap cells left out)")
    for flavour in sorted(counts):
        print(f"  {flavour:4} {counts[flavour]:7}  {100.0 * counts[flavour] / total:5.1f} %")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict}  SLVT share {share:.1f} % (limit {args.limit:g} %)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
