#!/usr/bin/env python3
"""Holds a placed belluno_cfr and the layout flow's settings to the floorplan and scan targets."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

MACRO = "fakeregfile_128x64"
HALO = 2.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.005
START_UTILIZATION = (53.8, 54.2)
M4_PITCH = 0.048
PLACED_UTILIZATION_MAX = 70.0
OBS_BAND = 30.0
CLOCK_CHAINS = range(1, 8)
EAST_FACING = {"FN", "S"}
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"},
               "north": {"M5", "M7"}, "south": {"M5", "M7"}}
EDGE_AXIS = {"west": 1, "east": 1, "north": 0, "south": 0}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("PASS  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


def read_lefs(paths):
    sizes, grid, name = {}, 0.001, None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif len(words) >= 2 and words[0] == "MANUFACTURINGGRID":
                grid = float(words[1])
    return sizes, grid


def parse_def(path):
    text = Path(path).read_text().replace("\\", "")
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "inputs": set()}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) / units for value in die.groups()]
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        design["rows"].append((x / units, y / units, count_x, step_x / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+"
                          r"(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / units, int(y) / units, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1)
            design["components"][name] = (None, 0.0, 0.0, "unplaced")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        direction = re.search(r"DIRECTION\s+(\S+)", entry)
        design["inputs"].add(name.group(1)) if direction and direction.group(1) == "INPUT" else None
        layer = re.search(r"LAYER\s+(\S+)", entry)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][name.group(1)] = (
            layer.group(1) if layer else None,
            (int(placed.group(1)) / units, int(placed.group(2)) / units) if placed else None)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        design["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
    return design


def pin_net_index(design):
    index = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            index[(instance, pin)] = net
    return index


def side_of(point, die):
    x, y = point
    distances = {"west": abs(x - die[0]), "east": abs(x - die[2]),
                 "south": abs(y - die[1]), "north": abs(y - die[3])}
    return min(distances, key=distances.get)


def driver_source(net, design, index, depth=0, inverted=False):
    """Follows a net back through buffers and inverters to the port or flop pin that drives it.

    A source reached through an odd number of inverters comes back marked as inverted."""
    for instance, pin in design["nets"].get(net, []):
        if instance == "PIN":
            if pin in design["inputs"]:
                return ("PIN", pin) if not inverted else ("PIN", pin, "inverted")
            continue
        master = design["components"].get(instance, (None,))[0] or ""
        if pin in ("Y", "QN", "Q", "L", "H", "GCLK"):
            if PASS_THROUGH.match(master) and depth < 40:
                return driver_source(index.get((instance, "A")), design, index, depth + 1,
                                     inverted ^ master.startswith("INV"))
            return (instance, pin) if not inverted else (instance, pin, "inverted")
    return None


def die_area_goal(limits):
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_area_um2":
            return goal
    return None


def check_outline(report, design, sizes, area, start_utilization, area_goal=None):
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = die_width / die_height
    report.check(die_width > die_height and abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                 f"die {die_width:.3f} x {die_height:.3f} um, aspect {aspect:.4f} "
                 f"(target {ASPECT} east-west, within {100 * ASPECT_TOLERANCE:.1f}%)")
    if area_goal:
        die_area = die_width * die_height
        most = area_goal.get("max")
        report.check(most is not None and die_area <= most,
                     f"die area {die_area:.1f} um2 (goal at most {most})")

    rows = design["rows"]
    heights = sorted({round(r[1], 4) for r in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    core = [min(r[0] for r in rows), heights[0],
            max(r[0] + r[2] * r[3] for r in rows), heights[-1] + row_height]
    width, height = core[2] - core[0], core[3] - core[1]
    macros = sum(1 for value in design["components"].values() if value[0] == MACRO)
    used = area["scan_counted_area_um2"] + macros * sizes[MACRO][0] * sizes[MACRO][1]
    utilization = 100 * used / (width * height)
    low, high = start_utilization
    report.check(low <= utilization <= high,
                 f"core {width:.3f} x {height:.3f} um starts at {utilization:.2f}% with "
                 f"scan flops and SRAMs (target {low} to {high})")
    return core


def check_utilization(report, design, sizes, core, placed_max):
    # Fill is left out: a metal fix starts from a filled layout.
    area = 0.0
    for master, *_ in design["components"].values():
        if master in sizes and not master.startswith("FILLER"):
            area += sizes[master][0] * sizes[master][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * area / core_area
    report.check(utilization <= placed_max,
                 f"placed utilization {utilization:.1f}% (at most {placed_max})")
    unplaced = [name for name, value in design["components"].items() if value[3] == "unplaced"]
    report.check(not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")


def check_macros(report, design, sizes, grid, core):
    middle = (core[0] + core[2]) / 2
    macros = {name: value for name, value in design["components"].items() if value[0] == MACRO}
    report.check(len(macros) == 4, f"{len(macros)} SRAMs (4)")
    width, height = sizes[MACRO]
    boxes = []
    for name, (_, x, y, orient) in sorted(macros.items()):
        found = re.search(r"u_iter([12])[./]u_bank([01])[./]", name)
        if not found:
            report.check(False, f"SRAM {name} belongs to no iteration and carrier")
            continue
        iteration, carrier = found.groups()
        west = core[0] if iteration == "1" else middle
        east = middle if iteration == "1" else core[2]
        report.check(west < x and x + width < east,
                     f"{name} at x {x:.3f} lies in the {'west' if iteration == '1' else 'east'} half")
        report.check(x - west >= 4 * HALO and x - west <= (east - west) / 2,
                     f"{name} stands {x - west:.1f} um east of its half's west edge, past the clipper")
        if carrier == "0":
            report.check(-1e-3 < core[3] - (y + height) < M4_PITCH,
                         f"{name} within one M4 pitch of the north core edge")
        else:
            report.check(abs(y - core[1]) < 1e-3, f"{name} flush with the south core edge")
        report.check(abs(y / M4_PITCH - round(y / M4_PITCH)) < 1e-6,
                     f"{name} origin y {y:.3f} on the M4 track pitch, so its pins lie on tracks")
        report.check(orient in EAST_FACING, f"{name} orientation {orient} puts its pins east")
        report.check(all(abs(value / grid - round(value / grid)) < 1e-6 for value in (x, y)),
                     f"{name} on the {grid} um manufacturing grid")
        boxes.append((name, x - HALO, y - HALO, x + width + HALO, y + height + HALO))

    intruders = []
    for name, (master, x, y, _) in design["components"].items():
        if master == MACRO or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        for macro, left, bottom, right, top in boxes:
            if x < right - 1e-3 and x + cell_width > left + 1e-3 and \
                    y < top - 1e-3 and y + cell_height > bottom + 1e-3:
                intruders.append((name, macro))
    report.check(not intruders, f"{len(intruders)} cells inside an SRAM's {HALO} um halo "
                                f"{intruders[:3]}")


def check_pins(report, design, core, top_layer):
    die = design["die"]
    middle_x = (core[0] + core[2]) / 2
    pins = design["pins"]
    unplaced = [name for name, (layer, point) in pins.items() if point is None]
    report.check(not unplaced, f"{len(unplaced)} pins without a place {unplaced[:3]}")
    placed = {name: value for name, value in pins.items() if value[1] is not None}

    def group(pattern):
        return {name: value for name, value in placed.items() if re.fullmatch(pattern, name)}

    groups = {
        "stream in": (group(r"s_axis_\S+"), "west"),
        "AHB-Lite": (group(r"h(sel|addr|trans|write|size|wdata|ready|rdata|readyout|resp)(\[\d+\])?"),
                     "west"),
        "clocks, resets and test": (group(r"(clk|hclk|rst_n|hresetn|scan_en|test_mode|"
                                          r"scan_in\[\d+\]|scan_out\[\d+\])"), "west"),
        "stream out": (group(r"m_axis_\S+"), "east"),
        "observation in": (group(r"obs_in_\S+"), "north"),
        "observation out": (group(r"obs_out_\S+"), "south"),
    }
    grouped = set()
    for label, (members, edge) in groups.items():
        grouped.update(members)
        wrong = [name for name, (layer, point) in members.items() if side_of(point, die) != edge]
        report.check(members and not wrong,
                     f"{len(members)} {label} pins on the {edge} edge {wrong[:3]}")
        layers = {layer for layer, _ in members.values()}
        report.check(layers <= EDGE_LAYERS[edge] and all(int(layer[1:]) <= int(top_layer[1:])
                                                          for layer in layers),
                     f"{label} pins on {sorted(layers)}")
    others = sorted(set(placed) - grouped)
    report.check(not others, f"{len(others)} pins in no group {others[:3]}")

    stream = [point[1] for _, point in groups["stream in"][0].values()]
    ahb = [point[1] for _, point in groups["AHB-Lite"][0].values()]
    test = [point[1] for _, point in groups["clocks, resets and test"][0].values()]
    if stream and ahb and test:
        centre = (min(stream) + max(stream)) / 2
        middle = (die[1] + die[3]) / 2
        report.check(abs(centre - middle) <= 0.05 * (die[3] - die[1]),
                     f"stream in centred at y {centre:.1f} um, die middle {middle:.1f}")
        report.check(min(ahb) > max(stream), "AHB-Lite pins north of the stream in")
        report.check(max(test) < min(stream), "clock, reset and test pins south of the stream in")
    for label in ("observation in", "observation out"):
        xs = [point[0] for _, point in groups[label][0].values()]
        if xs:
            report.check(min(xs) >= middle_x - OBS_BAND / 2 and max(xs) <= middle_x + OBS_BAND / 2,
                         f"{label} pins from x {min(xs):.1f} to {max(xs):.1f} um, within "
                         f"{OBS_BAND} um around the core middle {middle_x:.1f}")


def edge_orders(design):
    orders = {edge: [] for edge in EDGE_AXIS}
    for name, (_, point) in design["pins"].items():
        if point is not None:
            edge = side_of(point, design["die"])
            orders[edge].append((point[EDGE_AXIS[edge]], name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in orders.items()}


def check_pin_order(report, design, reference):
    mine, theirs = edge_orders(design), edge_orders(reference)
    for edge in EDGE_AXIS:
        elsewhere = sorted(set(mine[edge]) ^ set(theirs[edge]))
        shared = set(mine[edge]) & set(theirs[edge])
        order = [name for name in mine[edge] if name in shared]
        expected = [name for name in theirs[edge] if name in shared]
        first = next(((name, wanted) for name, wanted in zip(order, expected) if name != wanted), None)
        text = f"{edge} edge: {len(mine[edge])} pins"
        text += (" in the reference's order" if first is None else
                 f", {first[0]} first out of the reference's order (the reference has {first[1]} there)")
        report.check(first is None and not elsewhere,
                     f"{text}, {len(elsewhere)} on this edge in only one of the two {elsewhere[:3]}")


def read_chains(path):
    chains = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            chain, position, flop, clock = line.rstrip("\n").replace("\\", "").split("\t")
            chains.setdefault(int(chain), []).append((int(position), flop, clock))
    return {chain: [(flop, clock) for _, flop, clock in sorted(members)]
            for chain, members in chains.items()}


def check_scan(report, design, chains, spares=None):
    components = design["components"]
    index = pin_net_index(design)
    report.check(sorted(chains) == list(range(8)), f"chains {sorted(chains)} (0 to 7)")

    scan_flops = {name for name, value in components.items() if value[0] and SCAN_FLOP.match(value[0])}
    # Spare flops stay off the chains with their scan pins tied until a fix
    # uses them, and the spare report checks them.
    if spares:
        spare_flops = {name for name in scan_flops if re.fullmatch(spares, name)}
        report.check(bool(spare_flops), f"{len(spare_flops)} spare scan flops left to the spare report")
        scan_flops -= spare_flops
    plain = [name for name, value in components.items()
             if value[0] and PLAIN_FLOP.match(value[0]) and "u_reset_sync" not in name]
    report.check(not plain, f"{len(plain)} plain flops outside the reset synchronizer {plain[:3]}")
    chained = [flop for members in chains.values() for flop, _ in members]
    report.check(len(chained) == len(set(chained)), "no flop stands in two chains")
    missing = scan_flops - set(chained)
    stray = set(chained) - scan_flops
    report.check(not missing and not stray,
                 f"{len(scan_flops)} scan flops, {len(missing)} off the chains {sorted(missing)[:3]}, "
                 f"{len(stray)} chained but no scan flop {sorted(stray)[:3]}")

    report.check(all(clock == "hclk" for _, clock in chains.get(0, [])),
                 f"chain 0 holds {len(chains.get(0, []))} hclk flops alone")
    lengths = [len(chains.get(chain, [])) for chain in CLOCK_CHAINS]
    report.check(all(clock == "clk" for chain in CLOCK_CHAINS for _, clock in chains.get(chain, []))
                 and lengths and max(lengths) - min(lengths) <= 1,
                 f"chains 1 to 7 hold clk flops alone, balanced at {lengths}")

    for chain, members in sorted(chains.items()):
        flops = [flop for flop, _ in members]
        broken = []
        source = ("PIN", f"scan_in[{chain}]")
        for flop in flops:
            if driver_source(index.get((flop, "SI")), design, index) != source:
                broken.append(flop)
            source = (flop, "QN")
        if driver_source(index.get(("PIN", f"scan_out[{chain}]")), design, index) != source:
            broken.append(f"scan_out[{chain}]")
        report.check(not broken, f"chain {chain}: {len(flops)} flops stitched scan_in to scan_out "
                                 f"{broken[:3]}")
        report.check(bool(flops) and "sync_stage1_q" not in flops[-1],
                     f"chain {chain} ends on {flops[-1] if flops else 'nothing'}, "
                     "no synchronizer first stage")

    enables = [name for name in scan_flops
               if driver_source(index.get((name, "SE")), design, index) != ("PIN", "scan_en")]
    report.check(not enables, f"{len(enables)} scan flops whose SE is not scan_en {enables[:3]}")


def check_layers(report, flow_dir, limits):
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    settings = []
    for script in sorted(Path(flow_dir).glob("*.tcl")):
        settings += re.findall(r"set_routing_layers\s+.*?-signal\s+(M\d)-(M\d)", script.read_text())
    report.check(settings and all(high == top_layer for _, high in settings),
                 f"signal routing up to {sorted({high for _, high in settings})} ({top_layer})")
    straps = re.findall(r"add_pdn_stripe\s.*?-layer\s+(M\d)", (Path(flow_dir) / "pdn.tcl").read_text())
    report.check(max(straps, key=lambda layer: int(layer[1:]), default="none") == top_supply,
                 f"supply straps on {sorted(set(straps))}, top {top_supply}")
    return top_layer


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--area", required=True,
                        help="synthesis figures, with the cell area counted with scan flops")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--limits",
                        help="locked limits (the block's by default). A die_area_um2 goal is "
                             "checked only in a file named here")
    parser.add_argument("--spares", help="pattern of the names of spare flops, which no chain holds")
    parser.add_argument("--start-utilization", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        default=START_UTILIZATION,
                        help="band in percent for the synthesized cells, flops counted as scan flops, "
                             "and the SRAMs over the core. It is the outline's sizing basis with 0.2 "
                             "either side, enough for rounding the core to rows and sites (53.8 to "
                             "54.2 around the block's 54%%)")
    parser.add_argument("--placed-max", type=float, default=PLACED_UTILIZATION_MAX, metavar="PCT",
                        help="highest placed utilization in percent, fill left out. The block's "
                             "layouts routed without violations at up to 60.8%% (release 1.2, final "
                             "layout), about 3 points above their placed figure. 70 is the block's "
                             "bar and lies above anything routed so far")
    parser.add_argument("--pin-order", metavar="DEF",
                        help="layout whose pin edges and order along each edge must be kept")
    args = parser.parse_args()

    report = Report()
    # The block's own file holds a die area goal too, so the goal is checked only when a
    # file is named, to leave the output of the existing calls unchanged.
    limits = tomllib.loads(Path(args.limits or "signoff/belluno_cfr.limits.toml").read_text())
    area_goal = die_area_goal(limits) if args.limits else None
    sizes, grid = read_lefs(args.lef)
    design = parse_def(args.def_file)
    area = json.loads(Path(args.area).read_text())

    top_layer = check_layers(report, args.flow, limits)
    core = check_outline(report, design, sizes, area, args.start_utilization, area_goal)
    check_utilization(report, design, sizes, core, args.placed_max)
    check_macros(report, design, sizes, grid, core)
    check_pins(report, design, core, top_layer)
    if args.pin_order:
        check_pin_order(report, design, parse_def(args.pin_order))
    check_scan(report, design, read_chains(args.chains), args.spares)

    print(f"{report.failures} failed" if report.failures else "all passed")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
