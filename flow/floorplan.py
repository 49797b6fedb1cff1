#!/usr/bin/env python3
"""Outline, macro columns and pin positions of belluno_cfr from the synthesized netlist."""

import argparse
import json
import math
import re
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_MARGIN = 2.16
UTILIZATION = 0.54
ASPECT = 1.6
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
MACRO = "fakeregfile_128x64"
MACRO_COLUMN_FLOOR = 16.0
OBS_BAND = 30.0
EDGE_PIN_PITCH = 0.384
OBS_PIN_PITCH = 0.112

# Layer tracks (offset, pitch) across the pin edge
TRACKS = {"M4": (0.012, 0.048), "M6": (0.016, 0.064), "M5": (0.012, 0.048), "M7": (0.016, 0.064)}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist(path):
    text = Path(path).read_text()
    top = re.search(r"\bmodule\s+belluno_cfr\b(.*?)\bendmodule\b", text, re.S).group(1)
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", top):
        for name in names.replace(",", " ").split():
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports.append((name, direction, width))
    instances = re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", top, re.M)
    return ports, instances


def is_flop(master):
    return re.match(r"(DFF|SDF)", master) is not None


def snap(value, step):
    return round(round(value / step) * step, 4)


def track(value, layer):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def outline(instances, sizes):
    cell_area = macro_area = 0.0
    flops = macros = 0
    for master, _ in instances:
        if master == MACRO:
            macro_area += sizes[master][0] * sizes[master][1]
            macros += 1
        elif is_flop(master):
            width, height = sizes[SCAN_FLOP]
            cell_area += width * height
            flops += 1
        elif master in sizes:
            cell_area += sizes[master][0] * sizes[master][1]
    # The die, core plus margin, is 1.6:1. Its height solves
    # (ASPECT h - 2 m)(h - 2 m) = core area, and the core is then snapped to rows and sites.
    core_area = (cell_area + macro_area) / UTILIZATION
    margin = 2 * CORE_MARGIN
    b = (ASPECT + 1) * margin
    c = margin * margin - core_area
    die_height = (b + math.sqrt(b * b - 4 * ASPECT * c)) / (2 * ASPECT)
    height = snap(die_height - margin, ROW_HEIGHT)
    width = snap(ASPECT * (height + margin) - margin, SITE_WIDTH)
    return {
        "cell_area_scan_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "flops": flops,
        "macros": macros,
        "core_width_um": width,
        "core_height_um": height,
        "utilization_pct": round(100 * (cell_area + macro_area) / (width * height), 2),
    }


def clipper_share(instances, sizes):
    # Flop area stands in for the clipper's share of an iteration, since only
    # register names survive flattening reliably.
    clipper = iteration = 0.0
    for master, name in instances:
        if not is_flop(master) or "u_iter1" not in name:
            continue
        area = sizes[SCAN_FLOP][0] * sizes[SCAN_FLOP][1]
        iteration += area
        if "u_clipper" in name:
            clipper += area
    return clipper / iteration if iteration else 0.25


def edge_order(ports):
    def pick(pattern):
        return [p for p in ports if re.fullmatch(pattern, p[0])]
    stream_in = pick(r"s_axis_\w+")
    ahb = pick(r"h(sel|addr|trans|write|size|wdata|ready|rdata|readyout|resp)")
    test = pick(r"clk|hclk|rst_n|hresetn|scan_en|test_mode|scan_in|scan_out")
    test.sort(key=lambda p: ["clk", "rst_n", "hclk", "hresetn", "test_mode",
                             "scan_en", "scan_in", "scan_out"].index(p[0]))
    return {
        "stream_in": stream_in,
        "ahb": ahb,
        "test": test,
        "stream_out": pick(r"m_axis_\w+"),
        "obs_in": pick(r"obs_in_\w+"),
        "obs_out": pick(r"obs_out_\w+"),
    }


def bits(group):
    for name, _, width in group:
        if width == 1:
            yield name
        else:
            for index in range(width):
                yield f"{name}[{index}]"


def pin_commands(groups, die_width, die_height, core_mid_x):
    lines = []

    def place(name, layer, x, y):
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {y}}} "
                     "-force_to_die_boundary")

    def column(names, first_y, step, x):
        for index, name in enumerate(names):
            layer = "M4" if index % 2 == 0 else "M6"
            place(name, layer, x, track(first_y + step * index, layer))

    def row(names, first_x, y):
        for index, name in enumerate(names):
            layer = "M5" if index % 2 == 0 else "M7"
            place(name, layer, track(first_x + OBS_PIN_PITCH * index, layer), y)

    middle_y = die_height / 2
    stream_in = list(bits(groups["stream_in"]))
    stream_span = EDGE_PIN_PITCH * (len(stream_in) - 1)
    column(stream_in, middle_y - stream_span / 2, EDGE_PIN_PITCH, 0)
    column(list(bits(groups["ahb"])), middle_y + stream_span / 2 + 4 * EDGE_PIN_PITCH,
           EDGE_PIN_PITCH, 0)
    column(list(bits(groups["test"])), middle_y - stream_span / 2 - 4 * EDGE_PIN_PITCH,
           -EDGE_PIN_PITCH, 0)

    stream_out = list(bits(groups["stream_out"]))
    column(stream_out, middle_y - EDGE_PIN_PITCH * (len(stream_out) - 1) / 2,
           EDGE_PIN_PITCH, die_width)

    for key, y in (("obs_in", die_height), ("obs_out", 0)):
        names = list(bits(groups[key]))
        row(names, core_mid_x - OBS_PIN_PITCH * (len(names) - 1) / 2, y)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--core", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="core size in um, fixed at RTL freeze in place of the derived one")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    ports, instances = read_netlist(args.netlist)
    figures = outline(instances, sizes)
    if figures["macros"] != 4:
        raise SystemExit(f"expected 4 {MACRO} instances, found {figures['macros']}")
    if args.core:
        width, height = args.core
        figures["core_width_um"] = width
        figures["core_height_um"] = height
        used = figures["cell_area_scan_um2"] + figures["macro_area_um2"]
        figures["utilization_pct"] = round(100 * used / (width * height), 2)

    core_width = figures["core_width_um"]
    core_height = figures["core_height_um"]
    die_width = round(core_width + 2 * CORE_MARGIN, 4)
    die_height = round(core_height + 2 * CORE_MARGIN, 4)
    core_mid_x = round(CORE_MARGIN + snap(core_width / 2, SITE_WIDTH), 4)
    share = clipper_share(instances, sizes)
    column_width = max(MACRO_COLUMN_FLOOR, snap(share * core_width / 2, SITE_WIDTH))
    figures.update({
        "die_width_um": die_width,
        "die_height_um": die_height,
        "core_margin_um": CORE_MARGIN,
        "core_mid_x_um": core_mid_x,
        "clipper_share": round(share, 3),
        "clipper_column_um": column_width,
    })

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "outline.json").write_text(json.dumps(figures, indent=2) + "\n")
    (out / "outline.tcl").write_text("\n".join([
        f"set die_box {{0 0 {die_width} {die_height}}}",
        f"set core_box {{{CORE_MARGIN} {CORE_MARGIN} {round(CORE_MARGIN + core_width, 4)} "
        f"{round(CORE_MARGIN + core_height, 4)}}}",
        f"set core_mid_x {core_mid_x}",
        f"set clipper_column {column_width}",
    ]) + "\n")
    groups = edge_order(ports)
    placed = sum(len(list(bits(group))) for group in groups.values())
    total = sum(width for _, _, width in ports)
    if placed != total:
        raise SystemExit(f"{total - placed} port bits fit no pin group")
    (out / "pins.tcl").write_text(
        "\n".join(pin_commands(groups, die_width, die_height, core_mid_x)) + "\n")
    print(json.dumps(figures))


if __name__ == "__main__":
    main()
