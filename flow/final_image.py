#!/usr/bin/env python3
"""Picture of the routed design, colored by block."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# Name pattern, color and layer of each highlighted block; the first match wins
BLOCKS = [
    ("SRAMs", r".*\.u_ram\.u_macro", 0xFFD400, 1001),
    ("iteration 1", r"u_iter1\..*", 0x2E86DE, 1002),
    ("iteration 2", r"u_iter2\..*", 0xE8443A, 1003),
    ("observation pipe", r"u_obs_pipe\..*", 0x2ECC71, 1004),
    ("control and ports", r"u_(ahb_regs|settings_cdc|stream_in|reset_sync)\..*", 0xA569BD, 1005),
    ("release 1.1 ECO", r"u_clip_count\..*|eco_.*|rst_pipe_q.*_clone7[67]", 0x111111, 1006),
    ("release 1.3 spare cells", r"spare_c\d+_.*", 0x00E5FF, 1007),
]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*MACRO\s+(\S+)", line)
                if match:
                    name = match.group(1)
                match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)", line)
                if match and name:
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def components(def_path):
    units = 1000.0
    inside = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    entry = ""
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            entry += line
            if line.rstrip().endswith(";"):
                match = pattern.search(entry)
                if match:
                    name, master, x, y, orient = match.groups()
                    yield name.replace("\\", ""), master, int(x) / units, int(y) / units, orient
                entry = ""


def net_members(def_path):
    """Cells on each signal net, from the connection part of its DEF entry."""
    inside = False
    members = None
    with open(def_path) as text:
        for line in text:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.lstrip()
            if stripped.startswith("- "):
                members = []
            if members is None:
                continue
            head = line.split("+", 1)[0]
            members.extend(name.replace("\\", "") for name in re.findall(r"\(\s*(\S+)\s+\S+\s*\)", head))
            if "+" in line or line.rstrip().endswith(";"):
                if members and len(members) <= 32:
                    yield [name for name in members if name != "PIN"]
                members = None


def spread_labels(labels, def_path, rounds=6, fixed=(0, 5, 6)):
    """Unnamed logic takes the block that most of its neighbours belong to."""
    neighbours = {}
    for members in net_members(def_path):
        for name in members:
            neighbours.setdefault(name, set()).update(members)
    for _ in range(rounds):
        changed = {}
        for name, near in neighbours.items():
            if name in labels:
                continue
            votes = {}
            for other in near:
                if other in labels and labels[other] not in fixed:
                    votes[labels[other]] = votes.get(labels[other], 0) + 1
            if votes:
                changed[name] = max(sorted(votes), key=votes.get)
        if not changed:
            break
        labels.update(changed)
    return labels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--fixed", help="name pattern of the cells that a metal fix wired in")
    args = parser.parse_args()

    # A metal fix's cells come first, ringed, since a handful of gates is
    # smaller than a pixel at this width
    blocks = list(BLOCKS)
    if args.fixed:
        blocks.insert(0, ("metal fix", args.fixed, 0xFF00C8, 1008))

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    sizes = lef_sizes(args.lefs)

    # An empty cell is drawn with its name across it, so the SRAM black boxes
    # get a dot on a layer that is not shown.
    hidden = layout.layer(1000, 0)
    for cell in layout.each_cell():
        if cell.is_empty():
            cell.shapes(hidden).insert(db.Box(0, 0, 1, 1))

    # Registers and macros keep their hierarchical names, the logic between
    # them does not, so it is colored by the blocks of its neighbours.
    rules = [re.compile(pattern) for _, pattern, _, _ in blocks]
    placed = list(components(args.def_path))
    labels = {}
    for name, master, *_ in placed:
        for index, pattern in enumerate(rules):
            if pattern.fullmatch(name):
                labels[name] = index
                break
    spread_labels(labels, args.def_path)

    # Block outlines on layers of their own
    layers = [layout.layer(number, 0) for _, _, _, number in blocks]
    counts = [0] * len(blocks)
    for name, master, x, y, orient in placed:
        if master not in sizes or name not in labels:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(layers[labels[name]]).insert(db.DBox(x, y, x + width, y + height))
        counts[labels[name]] += 1
        if args.fixed and labels[name] == 0:
            ring = db.DBox(x - 4, y - 4, x + width + 4, y + height + 4)
            inner = db.DBox(x - 3.2, y - 3.2, x + width + 3.2, y + height + 3.2)
            region = db.Region(ring.to_itype(layout.dbu)) - db.Region(inner.to_itype(layout.dbu))
            top.shapes(layers[0]).insert(region)

    # Wires faint, blocks on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    for number, color in ((20, 0xC8C8C8), (30, 0xB4B4B4), (40, 0xC8C8C8), (50, 0xB4B4B4),
                          (60, 0xD2D2D2), (70, 0xD2D2D2)):
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 1
        view.insert_layer(view.end_layers(), props)
    for _, _, color, number in blocks:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 0
        props.transparent = False
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()

    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    for (label, _, color, _), count in zip(blocks, counts):
        print(f"{label}: {count} cells, #{color:06X}")


if __name__ == "__main__":
    main()
