#!/usr/bin/env python3
"""Compare the SRAM places of a layout with those of a reference layout."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def macro_places(path, master):
    places = {}
    with open(path) as handle:
        for line in handle:
            match = COMPONENT.match(line)
            if match and match.group(2) == master:
                name, _, status, x, y, orient = match.groups()
                places[name] = (status, int(x), int(y), orient)
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--master", default="fakeregfile_128x64")
    parser.add_argument("--count", type=int, default=4)
    args = parser.parse_args()

    places = macro_places(args.def_file, args.master)
    reference = macro_places(args.reference, args.master)
    failures = 0
    if len(reference) != args.count:
        print(f"FAIL  reference holds {len(reference)} {args.master} macros, not {args.count}")
        failures += 1
    for name in sorted(set(places) | set(reference)):
        mine = places.get(name)
        theirs = reference.get(name)
        if mine == theirs:
            print(f"PASS  {name} {mine[0]} at ({mine[1]} {mine[2]}) {mine[3]}")
        else:
            print(f"FAIL  {name}: {mine} against the reference's {theirs}")
            failures += 1
    print(f"MACRO PLACES {'FAIL' if failures else 'PASS'}  {len(places)} macros against {args.reference}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
