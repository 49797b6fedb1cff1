#!/usr/bin/env python3
"""Copies of a GDS with one known edit in the top cell, for the mask comparison's checks."""

import argparse
import sys

import klayout.db as db


def fail(text):
    sys.exit(f"edit_gds: {text}")


def layer_index(layout, text):
    layer, _, datatype = text.partition("/")
    if not datatype:
        fail(f"{text} is not LAYER/DATATYPE")
    return layout.layer(int(layer), int(datatype))


def add_box(layout, top, layer, corners):
    box = db.DBox(*corners)
    top.shapes(layer_index(layout, layer)).insert(box)
    print(f"added {box} um on {layer}")


# The GDS merge keeps each instance's DEF name as property 1
def find_instance(top, name):
    for instance in top.each_inst():
        if instance.property(1) == name:
            return instance
    fail(f"no instance {name} in {top.name}")


def move_instance(top, name, offset):
    instance = find_instance(top, name)
    before = instance.dcplx_trans
    instance.transform(db.DTrans(db.DVector(offset, 0)))
    print(f"moved {name} ({instance.cell.name}) from {before} to {instance.dcplx_trans}")


# Edits that change no geometry
def flatten_instance(top, name):
    instance = find_instance(top, name)
    master = instance.cell.name
    instance.flatten()
    print(f"flattened {name} ({master}) into {top.name}")


def refracture(layout, top, layer):
    shapes = top.shapes(layer_index(layout, layer))
    box = next((shape for shape in shapes.each() if shape.is_box()), None)
    path = next((shape for shape in shapes.each() if shape.is_path()), None)
    if box is None or path is None:
        fail(f"{top.name} has no box and path of its own on {layer}")
    whole = box.box
    polygon = path.path.polygon()
    shapes.erase(box)
    shapes.erase(path)

    middle = whole.left + whole.width() // 2
    overlap = whole.width() // 4
    shapes.insert(db.Box(whole.left, whole.bottom, middle + overlap, whole.top))
    shapes.insert(db.Box(middle - overlap, whole.bottom, whole.right, whole.top))
    shapes.insert(polygon)
    print(f"split box {whole} on {layer} into two that overlap")
    print(f"replaced a path on {layer} by its polygon of {polygon.num_points()} points")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="belluno_cfr")
    parser.add_argument("--add-box", nargs=5, metavar=("LAYER", "X1", "Y1", "X2", "Y2"),
                        help="a rectangle in um, on LAYER/DATATYPE")
    parser.add_argument("--move-instance", nargs=2, metavar=("NAME", "DX"), help="a move along x, in um")
    parser.add_argument("--flatten-instance", metavar="NAME")
    parser.add_argument("--refracture", metavar="LAYER", help="split a box, and draw a path as a polygon")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.gds}")

    if args.add_box:
        add_box(layout, top, args.add_box[0], [float(value) for value in args.add_box[1:]])
    if args.move_instance:
        move_instance(top, args.move_instance[0], float(args.move_instance[1]))
    if args.flatten_instance:
        flatten_instance(top, args.flatten_instance)
    if args.refracture:
        refracture(layout, top, args.refracture)

    layout.write(args.out)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
