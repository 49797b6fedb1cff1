#!/usr/bin/env python3
"""Compares two GDS files layer by layer, flattened from the top cell, and lists the layers that differ."""

import argparse
import os
import re
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from decimal import Decimal
from pathlib import Path

import klayout.db as db

# The DEF reader numbers the layers it makes beyond the layer map in the order
# it meets them, after those of the technology LEF. Our DEFs carry placement
# blockages (the macro halos) and no regions, so a probe with one blockage
# alone, read with the same LEF, gets the numbers they got.
PROBE_DEF = """VERSION 5.8 ;
DESIGN probe ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 400 400 ) ( 800 800 ) ;
END BLOCKAGES
END DESIGN
"""


def fail(text):
    sys.exit(f"compare_masks: {text}")


# Layer names
def map_names(technology):
    names = {}
    options = technology.load_layout_options
    for line in options.lefdef_config.layer_map.to_string().splitlines():
        match = re.fullmatch(r"\s*(\S+)\s*:\s*(\d+)/(\d+)\s*", line)
        if match:
            names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    return names


def reader_names(technology, tech_lef):
    names = {}
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [tech_lef]
    config.read_lef_with_def = False
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "probe.def"
        path.write_text(PROBE_DEF)
        layout = db.Layout()
        try:
            layout.read(str(path), options)
        except RuntimeError as error:
            fail(f"technology LEF {tech_lef}: the DEF reader failed on it ({str(error).strip()})")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name and info.layer >= 0:
            names[(info.layer, info.datatype)] = info.name
    return names


def property_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = properties.findtext("source") or ""
        name = (properties.findtext("name") or "").strip()
        match = re.match(r"(\d+)/(\d+)", source)
        if not match or not name:
            continue
        name = re.sub(r"^\d+\s*/\s*\d+\s*", "", name)
        name = re.sub(r"\s+drawing$", "", name)
        if name:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    return names


def layer_names(technology_path, tech_lef):
    technology = db.Technology()
    try:
        technology.load(technology_path)
    except RuntimeError as error:
        fail(f"layer map {technology_path}: unreadable ({error})")
    properties_path = Path(technology_path).parent / technology.layer_properties_file
    if not properties_path.is_file():
        fail(f"layer properties {properties_path}: no such file")

    # A number that the reader gave out and the layer properties also name
    # would mean that the probe did not number as the flow did.
    reader = reader_names(technology, tech_lef)
    properties = property_names(properties_path)
    layers = map_names(technology)
    clashes = [f"{key[0]}/{key[1]} ({reader[key]}, {properties[key]})"
               for key in sorted(reader) if key in properties and key not in layers]
    if clashes:
        fail(f"the DEF reader's own layers take numbers of the layer properties: {', '.join(clashes)}")

    names = {}
    for source, found in [("layer map", layers), ("DEF reader", reader), ("layer properties", properties)]:
        for key, name in found.items():
            names.setdefault(key, (name, source))
    return names


# Layouts
def read_layout(path, what, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{what} GDS {path}: unreadable ({str(error).strip()})")
    top = layout.cell(top_name)
    if top is None:
        tops = " ".join(cell.name for cell in layout.top_cells()) or "none"
        fail(f"{what} GDS {path}: no cell {top_name} (top cells: {tops})")
    return layout, top


def layer_indexes(layout):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0:
            fail(f"layer {info.name} has no GDS number")
        indexes[(info.layer, info.datatype)] = index
    return indexes


# Comparison
def region(top, index, store):
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def labels(top, index):
    found = Counter()
    if index is None:
        return found
    layout = top.layout()
    cells = [layout.cell(cell) for cell in top.called_cells()] + [top]
    if all(next(cell.shapes(index).each(db.Shapes.STexts), None) is None for cell in cells):
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y, text.trans.rot, text.trans.is_mirror())] += 1
        shapes.next()
    return found


def compare_layer(base_top, base_index, new_top, new_index, store):
    base_region = region(base_top, base_index, store)
    new_region = region(new_top, new_index, store)
    if base_index is None:
        difference = new_region
    elif new_index is None:
        difference = base_region
    else:
        difference = base_region ^ new_region
    base_labels = labels(base_top, base_index)
    new_labels = labels(new_top, new_index)
    label_changes = sum(((base_labels - new_labels) + (new_labels - base_labels)).values())
    return {
        "base shapes": base_region.count() + sum(base_labels.values()),
        "new shapes": new_region.count() + sum(new_labels.values()),
        "equal": difference.is_empty(),
        "area": difference.area(),
        "labels": label_changes,
    }


def square_microns(area, dbu):
    value = Decimal(area) * Decimal(repr(dbu)) ** 2
    return format(value.normalize(), "f") if area else "0"


def table(rows):
    columns = ["layer", "name", "name from", "shapes base", "shapes new", "XOR um2", "labels differing",
               "verdict"]
    right = {"shapes base", "shapes new", "XOR um2", "labels differing"}
    widths = [max(len(column), *(len(row[index]) for row in rows)) for index, column in enumerate(columns)]

    def line(cells):
        return "  ".join(cell.rjust(width) if column in right else cell.ljust(width)
                         for cell, width, column in zip(cells, widths, columns)).rstrip()

    return [line(columns), line(["-" * width for width in widths])] + [line(row) for row in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS of the release before")
    parser.add_argument("--new", required=True, help="GDS of the new release")
    parser.add_argument("--top", default="belluno_cfr")
    parser.add_argument("--report", required=True)
    parser.add_argument("--layer-map", help="KLayout technology file, as the GDS merge takes it")
    parser.add_argument("--tech-lef", help="technology LEF, as the GDS merge takes it")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    if args.threads < 1:
        fail(f"--threads {args.threads}: at least 1")

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    layer_map = args.layer_map or os.path.join(platform, "KLayout/asap7.lyt")
    tech_lef = args.tech_lef or os.path.join(platform, "lef/asap7_tech_1x_201209.lef")
    for what, path in [("base GDS", args.base), ("new GDS", args.new), ("layer map", layer_map),
                       ("technology LEF", tech_lef)]:
        if not os.path.isfile(path):
            fail(f"{what} {path}: no such file")
    names = layer_names(layer_map, tech_lef)

    # Both files, flattened from the top
    start = time.monotonic()
    base_layout, base_top = read_layout(args.base, "base", args.top)
    new_layout, new_top = read_layout(args.new, "new", args.top)
    if abs(base_layout.dbu - new_layout.dbu) > 1e-12:
        fail(f"database units differ: {base_layout.dbu} um in {args.base}, {new_layout.dbu} um in {args.new}")
    read_seconds = time.monotonic() - start

    base_indexes = layer_indexes(base_layout)
    new_indexes = layer_indexes(new_layout)
    keys = sorted(set(base_indexes) | set(new_indexes))
    unnamed = [key for key in keys if key not in names]
    if unnamed:
        listed = ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed)
        fail(f"no name for layer {listed} in {layer_map} or its layer properties")

    # Layer by layer, in deep mode
    # Each layer is taken flat through every cell reference and compared as
    # merged polygons, so neither the cell hierarchy nor the way a shape is cut
    # into boxes and paths can make a difference appear.
    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    changed = []
    labels_only = []
    start = time.monotonic()
    for key in keys:
        result = compare_layer(base_top, base_indexes.get(key), new_top, new_indexes.get(key), store)
        name, source = names[key]
        verdict = "equal" if result["equal"] else "changed"
        if not result["equal"]:
            changed.append(name)
        elif result["labels"]:
            labels_only.append(name)
        rows.append([f"{key[0]}/{key[1]}", name, source, str(result["base shapes"]), str(result["new shapes"]),
                     square_microns(result["area"], base_layout.dbu), str(result["labels"]), verdict])
    compare_seconds = time.monotonic() - start

    lines = [
        f"Layers of {args.top}, flattened from the top cell",
        f"base   {args.base}",
        f"new    {args.new}",
        f"names  {layer_map}, its layer properties and its DEF reader",
        f"read {read_seconds:.1f} s, compared {compare_seconds:.1f} s on {args.threads} threads",
        "",
        "Shapes are counted flat, labels included. A layer has changed when the XOR of its merged",
        "shapes is not empty. Labels are compared apart, by string and position, and make no mask.",
        "The labels column counts those found in one file only, so a moved label counts twice.",
        "",
    ] + table(rows) + ["", f"mask list: {', '.join(changed) or 'none'}"]
    if labels_only:
        lines.append(f"labels changed, geometry equal: {', '.join(labels_only)}")
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
