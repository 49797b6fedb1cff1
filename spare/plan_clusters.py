#!/usr/bin/env python3
"""Place the spare clusters into free sites of a routed layout."""

import argparse
import re
import sys

import numpy as np

SITE = 54
ROW_HEIGHT = 270
M2_MARGIN = 36
M2_SPACING = 18
M2_TRACKS = (45, 81, 117, 153, 189, 225)


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if units != 1000:
        sys.exit(f"plan_clusters: expected 1000 database units a micron, found {units}")
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) \d+", text, re.M):
        x, y, orient, count, step = match.groups()
        if int(step) != SITE:
            sys.exit(f"plan_clusters: row step {step} is not the site width")
        rows.append((int(y), int(x), int(count), orient))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    placed = []
    for entry in text[start:end].split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if not match:
            continue
        name, cell, x, y, orient = match.groups()
        if cell.startswith("FILLER"):
            continue
        if cell not in sizes:
            sys.exit(f"plan_clusters: no size for cell {cell}")
        width, height = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        placed.append((name, cell, int(x), int(y), width, height))
    for match in re.finditer(r"- PLACEMENT .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
        x0, y0, x1, y1 = (int(value) for value in match.groups())
        placed.append(("blockage", "", x0, y0 - (y0 - 2160) % ROW_HEIGHT, x1 - x0, y1 - y0 + (y0 - 2160) % ROW_HEIGHT))
    macros = [(x, y, x + width, y + height) for name, cell, x, y, width, height in placed if cell.startswith("fakeregfile")]
    return rows, placed, macros


M2_HALF_WIDTH = 9
VIA_M2 = {"VIA12": (-14, -9, 14, 9), "VIA23": (-14, -9, 14, 9)}
BAND = 270


def read_m2_shapes(path):
    """Shapes of the routed wiring on M2, bucketed by row band."""
    text = open(path).read()
    start = text.index("\nNETS")
    end = text.index("END NETS")
    bands = {}

    def add(x0, y0, x1, y1):
        for band in range(y0 // BAND, y1 // BAND + 1):
            bands.setdefault(band, []).append((x0, y0, x1, y1))

    for clause in re.split(r"\+ ROUTED|\bNEW\b", text[start:end]):
        words = clause.split(";")[0].split("+")[0].replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] not in ("M1", "M2"):
            continue
        layer = words[0]
        points = []
        position = 1
        last = None
        while position < len(words):
            word = words[position]
            if word == "(" and (position == 1 or words[position - 1] != "RECT"):
                x = words[position + 1]
                y = words[position + 2]
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                points.append(last)
                position = words.index(")", position) + 1
            elif word == "RECT":
                dx0, dy0, dx1, dy1 = (int(value) for value in words[position + 2:position + 6])
                if layer == "M2":
                    add(last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)
                position += 7
            elif word in VIA_M2 and last is not None:
                if (layer, word) in (("M1", "VIA12"), ("M2", "VIA23")):
                    x0, y0, x1, y1 = VIA_M2[word]
                    add(last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1)
                position += 1
            else:
                position += 1
        if layer == "M2" and len(points) == 2:
            (xa, ya), (xb, yb) = points
            add(min(xa, xb) - M2_HALF_WIDTH, min(ya, yb) - M2_HALF_WIDTH,
                max(xa, xb) + M2_HALF_WIDTH, max(ya, yb) + M2_HALF_WIDTH)
    return bands


def read_cell_shapes(lef_paths):
    """M2 shapes of each cell, and the M1 shapes of its signal pins, in database units."""
    m2 = {}
    pins = {}
    for path in lef_paths:
        macro = None
        layer = None
        pin = None
        signal = False
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
                signal = True
            elif words[:1] == ["USE"] and pin:
                signal = words[1] in ("SIGNAL", "CLOCK")
            elif words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and macro:
                box = tuple(round(float(value) * 1000) for value in words[1:5])
                if layer == "M2":
                    m2.setdefault(macro, []).append(box)
                elif layer == "M1" and pin and signal:
                    pins.setdefault(macro, {}).setdefault(pin, []).append(box)
            elif words[:1] == ["END"] and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return m2, pins


def box_clear(bands, box):
    for band in range(box[1] // BAND, box[3] // BAND + 1):
        for other in bands.get(band, ()):
            if other[0] < box[2] and other[2] > box[0] and other[1] < box[3] and other[3] > box[1]:
                return False
    return True


def pins_reachable(bands, pins, x, y, height, orient):
    """Every signal pin has a via from M1 to M2 on a track whose landing is clear of held M2 wiring."""
    for rects in pins.values():
        reachable = False
        for x0, y0, x1, y1 in rects:
            if orient == "FS":
                y0, y1 = height - y1, height - y0
            if x1 - x0 <= 24:
                points_x = [(x0 + x1) // 2]
            else:
                points_x = list(range(x0 + 9, x1 - 8, 18))
            for track in M2_TRACKS:
                if not y0 + 9 <= track <= y1 - 9 and not (x1 - x0 > 24 and y0 <= track <= y1):
                    continue
                for point_x in points_x:
                    box = (x + point_x - 14 - M2_SPACING, y + track - 9 - M2_SPACING,
                           x + point_x + 14 + M2_SPACING, y + track + 9 + M2_SPACING)
                    if box_clear(bands, box):
                        reachable = True
                        break
                if reachable:
                    break
            if reachable:
                break
        if not reachable:
            return False
    return True


def m2_clear(bands, cell_shapes, x, y, height, orient, margin):
    for x0, y0, x1, y1 in cell_shapes:
        if orient == "FS":
            y0, y1 = height - y1, height - y0
        if not box_clear(bands, (x + x0 - margin, y + y0 - margin, x + x1 + margin, y + y1 + margin)):
            return False
    return True


def free_map(rows, placed):
    """Free sites of every row, as a list of booleans keyed by the row's y."""
    free = {}
    origin = {}
    orient = {}
    for y, x, count, row_orient in rows:
        line = free.setdefault(y, {})
        for site in range(count):
            line[x + site * SITE] = True
        orient[y] = row_orient
    for name, cell, x, y, width, height in placed:
        for row_y in range(y, y + height, ROW_HEIGHT):
            line = free.get(row_y)
            if line is None:
                continue
            for site_x in range(x - x % SITE, x + width, SITE):
                if site_x in line:
                    line[site_x] = False
    return free, orient


def lattice(rows, macros, row_pitch, anchor_pitch, x_offset, y_offset, clearance):
    """Anchors on rows of a staggered grid, pulled into the core and off the SRAMs."""
    core_x0 = min(x for y, x, count, orient in rows)
    core_x1 = max(x + count * SITE for y, x, count, orient in rows)
    core_y0 = min(y for y, x, count, orient in rows)
    core_y1 = max(y for y, x, count, orient in rows) + ROW_HEIGHT
    boxes = [(x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance) for x0, y0, x1, y1 in macros]
    anchors = []
    row = 0
    y = core_y0 + y_offset
    while y <= core_y1 + row_pitch / 2:
        x = core_x0 + x_offset + (anchor_pitch / 2 if row % 2 else 0) - anchor_pitch
        while x < core_x1 + anchor_pitch:
            if core_x0 - anchor_pitch / 2 <= x <= core_x1 + anchor_pitch / 2:
                ax = min(max(x, core_x0 + 2000), core_x1 - 2000)
                ay = min(max(y, core_y0 + 600), core_y1 - 600)
                for bx0, by0, bx1, by1 in boxes:
                    if bx0 < ax < bx1 and by0 < ay < by1:
                        moves = [(ax - bx0, bx0, ay), (bx1 - ax, bx1, ay)]
                        if by0 > core_y0:
                            moves.append((ay - by0, ax, by0))
                        if by1 < core_y1:
                            moves.append((by1 - ay, ax, by1))
                        distance, ax, ay = min(moves)
                anchor = (round(ax), round(ay))
                if anchor not in anchors:
                    anchors.append(anchor)
            x += anchor_pitch
        row += 1
        y += row_pitch
    return sorted(anchors, key=lambda anchor: (anchor[1], anchor[0]))


def channel_anchors(rows, macros, clearance):
    """Anchors on the middle of the keep-out edge of each SRAM that faces the core's middle."""
    core_y0 = min(y for y, x, count, orient in rows)
    core_y1 = max(y for y, x, count, orient in rows) + ROW_HEIGHT
    anchors = []
    for x0, y0, x1, y1 in macros:
        middle_x = round((x0 + x1) / 2)
        if y0 - core_y0 < core_y1 - y1:
            anchors.append((middle_x, round(y1 + clearance)))
        else:
            anchors.append((middle_x, round(y0 - clearance)))
    return anchors


def find_place(free, width, target_x, target_y, reach_x, reach_rows, blocked=(), fits=None):
    """Nearest run of free sites that holds the width, by Manhattan distance of centres."""
    sites = -(-width // SITE)
    candidates = []
    base_row = round((target_y - ROW_HEIGHT / 2) / ROW_HEIGHT) * ROW_HEIGHT
    first = target_x - reach_x
    first -= first % SITE
    for row_step in range(-reach_rows, reach_rows + 1):
        row_y = base_row + row_step * ROW_HEIGHT
        line = free.get(row_y)
        if line is None:
            continue
        dy = abs(row_y + ROW_HEIGHT / 2 - target_y)
        for x in range(first, target_x + reach_x, SITE):
            if (x, row_y) not in blocked and all(line.get(x + site * SITE, False) for site in range(sites)):
                candidates.append((dy + abs(x + width / 2 - target_x), x, row_y))
    for candidate in sorted(candidates):
        if fits is None or fits(candidate[1], candidate[2]):
            return candidate
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--kinds", required=True)
    parser.add_argument("--row-pitch", type=float, required=True)
    parser.add_argument("--anchor-pitch", type=float, required=True)
    parser.add_argument("--offset", type=float, nargs=2, default=(0.0, 0.0))
    parser.add_argument("--macro-clearance", type=float, required=True)
    parser.add_argument("--control-box", type=float, nargs=4, required=True)
    parser.add_argument("--wide-search", type=float, nargs=2, metavar=("UM", "ROWS"),
                        help="a wider search for a spare that finds no free place within 6 um and 24 rows")
    parser.add_argument("--channel-anchors", action="store_true",
                        help="one more anchor at the middle of each SRAM keep-out's edge that faces the channel")
    parser.add_argument("--gap-reach", type=float, nargs=2, metavar=("UM", "CLUSTERS"),
                        help="more clusters, at most CLUSTERS, where a cell is farther than UM from a full cluster")
    parser.add_argument("--blocked", help="instance, x and y of places where a spare's pins could not be reached")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lefs)
    rows, placed, macros = read_def(args.def_path, sizes)
    free, orient = free_map(rows, placed)
    m2_bands = read_m2_shapes(args.def_path)
    m2_cells, pin_shapes = read_cell_shapes(args.lefs)

    kinds = []
    for line in open(args.kinds):
        if line.startswith("#") or not line.strip():
            continue
        name, cell, count, extra = line.rstrip("\n").split("\t")
        if cell not in sizes:
            sys.exit(f"plan_clusters: no size for spare cell {cell}")
        kinds.append((name, cell, int(count), int(extra)))

    blocked = {}
    if args.blocked:
        for line in open(args.blocked):
            instance, x, y = line.split()
            blocked.setdefault(instance, set()).add((int(x), int(y)))

    with open(args.out, "w") as out:
        out.write("# cluster\tinstance\tcell\tx\ty\torient\tanchor x\tanchor y\tcontrol\n")
        anchors = lattice(rows, macros, args.row_pitch * 1000, args.anchor_pitch * 1000,
                          args.offset[0] * 1000, args.offset[1] * 1000, args.macro_clearance * 1000)
        if args.channel_anchors:
            anchors = sorted(anchors + channel_anchors(rows, macros, args.macro_clearance * 1000),
                             key=lambda anchor: (anchor[1], anchor[0]))
        control_x0, control_y0, control_x1, control_y1 = (value * 1000 for value in args.control_box)
        def plan_cluster(index, target_x, target_y):
            cluster = f"spare_c{index:02d}"
            anchor_x, anchor_y = target_x / 1000, target_y / 1000
            control = "1" if control_x0 <= target_x <= control_x1 and control_y0 <= target_y <= control_y1 else "0"
            members = []
            for name, cell, count, extra in kinds:
                total = count + (extra if control == "1" else 0)
                for copy in range(total):
                    instance = f"{cluster}_tie" if name == "tie" else f"{cluster}_{name}_{copy}"
                    members.append((copy, -sizes[cell][0], instance, cell))
            # One of each kind goes nearest the anchor, widest first, and the
            # second copies after them, since the reach counts the nearest.
            centres = {}
            for copy, width, instance, cell in sorted(members):
                width = -width
                def fits(x, y, shapes=m2_cells.get(cell, ()), pins=pin_shapes.get(cell, {}), height=sizes[cell][1]):
                    return m2_clear(m2_bands, shapes, x, y, height, orient[y], M2_MARGIN) \
                        and pins_reachable(m2_bands, pins, x, y, height, orient[y])
                place = find_place(free, width, target_x, target_y, 6000, 24, blocked.get(instance, ()), fits)
                if place is None and args.wide_search:
                    place = find_place(free, width, target_x, target_y, round(args.wide_search[0] * 1000),
                                       int(args.wide_search[1]), blocked.get(instance, ()), fits)
                if place is None:
                    sys.exit(f"plan_clusters: no free place for {instance} near ({anchor_x}, {anchor_y})")
                distance, x, y = place
                line_sites = free[y]
                for site in range(-(-width // SITE)):
                    line_sites[x + site * SITE] = False
                out.write(f"{cluster}\t{instance}\t{cell}\t{x}\t{y}\t{orient[y]}\t{anchor_x:.3f}\t{anchor_y:.3f}\t{control}\n")
                kind = instance[len(cluster) + 1:].rsplit("_", 1)[0]
                if kind != "tie":
                    centres.setdefault(kind, []).append((x + width / 2, y + ROW_HEIGHT / 2))
            return centres

        planned = [plan_cluster(index, target_x, target_y) for index, (target_x, target_y) in enumerate(anchors)]

        # Gaps
        # Where the free sites near an anchor are taken, a cluster spreads, and
        # cells between clusters can end beyond the reach. Each such gap gets
        # one more cluster at its worst cell, until every cell is within the
        # bound or the extra clusters run out.
        if args.gap_reach:
            cells = np.array([(x + width / 2, y + height / 2) for name, cell, x, y, width, height in placed
                              if name != "blockage" and not cell.startswith(("fakeregfile", "TAPCELL", "DECAP"))])
            reach = np.full(len(cells), np.inf)
            index = len(anchors)

            def cluster_reach(centres):
                farthest = np.zeros(len(cells))
                for points in centres.values():
                    points = np.array(points)
                    nearest = (np.abs(cells[:, None, 0] - points[None, :, 0])
                               + np.abs(cells[:, None, 1] - points[None, :, 1])).min(axis=1)
                    np.maximum(farthest, nearest, out=farthest)
                return farthest

            for centres in planned:
                np.minimum(reach, cluster_reach(centres), out=reach)
            for extra in range(int(args.gap_reach[1])):
                worst = int(np.argmax(reach))
                if reach[worst] <= args.gap_reach[0] * 1000:
                    break
                target_x, target_y = (round(value) for value in cells[worst])
                print(f"plan_clusters: {reach[worst] / 1000:.2f} um from ({target_x / 1000:.2f}, "
                      f"{target_y / 1000:.2f}) to a full cluster, one more cluster there")
                np.minimum(reach, cluster_reach(plan_cluster(index, target_x, target_y)), out=reach)
                index += 1
            if reach.max() > args.gap_reach[0] * 1000:
                sys.exit(f"plan_clusters: {reach.max() / 1000:.2f} um to a full cluster after "
                         f"{int(args.gap_reach[1])} more clusters")


if __name__ == "__main__":
    main()
