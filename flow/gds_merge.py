#!/usr/bin/env python3
"""Stream the final DEF to GDS with the cells' own layouts."""

import argparse
import re
import sys

import klayout.db as db


def macro_names(lef_paths):
    names = set()
    for path in lef_paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--layer-map", required=True, help="KLayout technology file")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells with no layout")
    args = parser.parse_args()

    # DEF with the platform's layer map
    # LEF paths are given in full, because the technology file counts them
    # from the DEF's folder and the vias go missing with only a warning.
    technology = db.Technology()
    technology.load(args.layer_map)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [args.tech_lef] + args.cell_lefs
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.top_cell()

    # Cell layouts in place of their abstracts
    masters = macro_names(args.cell_lefs)
    used = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in masters:
            cell.clear()
            used.add(cell.name)
    for path in args.gds:
        layout.read(path)

    # Every used cell must now have a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(name for name in used if layout.cell(name).is_empty())
    black_boxes = [name for name in empty if allowed and allowed.fullmatch(name)]
    missing = [name for name in empty if name not in black_boxes]
    if missing:
        print(f"error: {len(missing)} cells have no layout: {' '.join(missing[:20])}", file=sys.stderr)
        return 1
    for name in black_boxes:
        print(f"{name} left empty, as a black box")

    # Library cells that the design does not use
    for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        layout.prune_cell(index, -1)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top.name]:
        print(f"error: several top cells: {' '.join(tops)}", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"wrote {args.out}: top {top.name}, {len(used)} cell masters")
    return 0


if __name__ == "__main__":
    sys.exit(main())
