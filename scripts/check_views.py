#!/usr/bin/env python3
"""Reads the hand-off views back as the chip integration team would, and holds them to each other."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import klayout.db as db

from check_floorplan import Report as FloorplanReport

TOP = "belluno_cfr"
BLOCKED_LAYERS = [f"M{number}" for number in range(1, 8)]
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
EDGE_GROUPS = [
    ("stream in", r"s_axis_\w+(\[\d+\])?", "west"),
    ("AHB-Lite", r"h(sel|addr|trans|write|size|wdata|ready|rdata|readyout|resp)(\[\d+\])?", "west"),
    ("clocks, resets and test", r"clk|hclk|rst_n|hresetn|scan_en|test_mode|scan_(in|out)\[\d+\]", "west"),
    ("stream out", r"m_axis_\w+(\[\d+\])?", "east"),
    ("observation in", r"obs_in_\w+(\[\d+\])?", "north"),
    ("observation out", r"obs_out_\w+(\[\d+\])?", "south"),
]
FILL_OR_TAP = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_TO_OUTPUT = "Reg Clk to Q"
EDGE_TOLERANCE = 0.001
NO_PATH = 1e20

# The platform's own Liberty files carry arcs from output pins, which the
# timer skips with this warning. Every other warning or error fails the check.
LIBRARY_WARNING = re.compile(r"\[WARNING STA-1212\] (\S+) line \d+, timing group from output port\.$")

PARTS = {"abstract": "LEF and Liberty models", "netlist": "netlist, SPEF and SDCs"}
RECORDS = {"block": 3, "pin": 3, "shape": 6, "obstruction": 5, "libpin": 3, "arc": 8,
           "port": 2, "master": 2, "slack": 4, "end": 0}


class Report(FloorplanReport):
    def line(self, text):
        print("      " + text)


def pairs(values, what):
    result = {}
    for value in values:
        key, _, path = value.partition("=")
        if not path:
            raise SystemExit(f"--{what} wants NAME=PATH, not {value}")
        result[key] = path
    return result


def direction(word):
    word = word.lower()
    return {"bidirect": "inout", "tristate": "output"}.get(word, word)


def run_timer(report, args, part, variables):
    work = Path(args.work)
    out = work / f"{part}.tsv"
    log = work / f"{part}.log"
    out.unlink(missing_ok=True)
    env = dict(os.environ, READ_BACK=part, READ_BACK_OUT=str(out.resolve()),
               READ_BACK_WORK=str(work.resolve()), VIEW_TOP=TOP, **variables)
    command = shlex.split(args.timer) + [args.script]
    try:
        result = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        report.check(False, f"timer, {PARTS[part]}: no result within {args.timeout} s")
        return None
    log.write_text(result.stdout)

    problems = []
    for line in result.stdout.splitlines():
        if not re.search(r"\[(WARNING|ERROR)|^(Error|Warning)\b", line):
            continue
        match = LIBRARY_WARNING.search(line)
        if match and Path(match.group(1)).resolve().is_relative_to(Path(args.platform_libs).resolve()):
            continue
        problems.append(line.strip())
    if result.returncode != 0:
        problems.append(f"exit code {result.returncode}")

    records = []
    lines = out.read_text().splitlines() if out.exists() else []
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] not in RECORDS or len(fields) - 1 != RECORDS[fields[0]]:
            problems.append(f"unparsed line {number} of {out.name}: {line[:80]}")
            continue
        records.append(fields)
    if not records or records[-1] != ["end"]:
        problems.append(f"{out.name} ends early")
    if problems:
        report.check(False, f"timer, {PARTS[part]}: {len(problems)} problems, log in {log}"
                     + "".join(f"\n      {problem}" for problem in problems[:5]))
    else:
        report.check(True, f"timer read the {PARTS[part]} with no warning or error")
    return records if not problems else None


def read_lef_text(path):
    """Pin count and SIZE from the LEF text, against which the timer's reading is held."""
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO\s+{TOP}\s*$(.*?)^END\s+{TOP}\s*$", text, re.M | re.S)
    if not macro:
        return None, None
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    pins = re.findall(r"^\s*PIN\s+\S+", macro.group(1), re.M)
    return len(pins), (float(size.group(1)), float(size.group(2))) if size else None


def check_abstract(report, records, lef_path):
    block = next(record for record in records if record[0] == "block")
    width, height = float(block[2]), float(block[3])
    pins = {name: (direction(io), use) for _, name, io, use in
            (record for record in records if record[0] == "pin")}
    shapes = {}
    for _, name, layer, *box in (record for record in records if record[0] == "shape"):
        shapes.setdefault(name, []).append((layer, *map(float, box)))

    text_pins, text_size = read_lef_text(lef_path)
    signal = {name: value for name, value in pins.items() if value[1] not in ("POWER", "GROUND")}
    agrees = (text_size is not None and text_pins == len(pins)
              and all(abs(a - b) < EDGE_TOLERANCE for a, b in zip(text_size, (width, height))))
    report.check(agrees, f"LEF: {TOP} {width:.3f} x {height:.3f} um, {len(pins)} pins "
                         f"({len(signal)} signal, {len(pins) - len(signal)} supply)"
                 + ("" if agrees else f"; the file's text gives SIZE {text_size} and {text_pins} pins"))

    # Pin groups and their edges
    def edges_of(name):
        touched = set()
        for _, x1, y1, x2, y2 in shapes.get(name, []):
            if x1 <= EDGE_TOLERANCE:
                touched.add("west")
            if x2 >= width - EDGE_TOLERANCE:
                touched.add("east")
            if y1 <= EDGE_TOLERANCE:
                touched.add("south")
            if y2 >= height - EDGE_TOLERANCE:
                touched.add("north")
        return touched

    grouped = set()
    for label, pattern, edge in EDGE_GROUPS:
        members = [name for name in signal if name not in grouped and re.fullmatch(pattern, name)]
        grouped.update(members)
        wrong = [name for name in members if edges_of(name) != {edge}]
        layers = sorted({shape[0] for name in members for shape in shapes.get(name, [])})
        boxes = [shape for name in members for shape in shapes.get(name, [])]
        if edge in ("west", "east"):
            span = f"y {min(b[2] for b in boxes):.1f} to {max(b[4] for b in boxes):.1f} um" if boxes else ""
        else:
            span = f"x {min(b[1] for b in boxes):.1f} to {max(b[3] for b in boxes):.1f} um" if boxes else ""
        report.check(members and not wrong and set(layers) <= set(BLOCKED_LAYERS),
                     f"{label}: {len(members)} pins on the {edge} edge, {span}, on {' '.join(layers)}"
                     + (f"; off that edge: {' '.join(wrong[:5])}" if wrong else ""))
    others = sorted(set(signal) - grouped)
    report.check(not others, f"{len(others)} signal pins in no group" + (f" ({' '.join(others[:5])})" if others else ""))

    # Obstructions
    regions = {}
    for _, layer, *box in (record for record in records if record[0] == "obstruction"):
        x1, y1, x2, y2 = (round(float(value) * 1000) for value in box)
        regions.setdefault(layer, db.Region()).insert(db.Box(x1, y1, x2, y2))
    die = db.Region(db.Box(0, 0, round(width * 1000), round(height * 1000)))
    open_layers = [layer for layer in BLOCKED_LAYERS
                   if layer not in regions or not (die - regions[layer]).is_empty()]
    partial = [f"{layer} ({100 * regions[layer].merged().area() / die.area():.0f}%)"
               for layer in sorted(regions) if layer not in BLOCKED_LAYERS]
    report.check(not open_layers,
                 f"obstructions: {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]} closed over the whole block"
                 + (f" except {' '.join(open_layers)}" if open_layers else "")
                 + (f"; partly on {', '.join(partial)}" if partial else ""))

    # Supply pins
    supplies = {name: value for name, value in pins.items() if value[1] in ("POWER", "GROUND")}
    texts = []
    for name, use in SUPPLIES.items():
        layers = {shape[0] for shape in shapes.get(name, [])}
        texts.append(f"{name} ({use.lower()}) {len(shapes.get(name, []))} straps on {' '.join(sorted(layers))}")
    report.check(set(supplies) == set(SUPPLIES)
                 and all(supplies[name][1] == use for name, use in SUPPLIES.items())
                 and all({shape[0] for shape in shapes.get(name, [])} == {SUPPLY_LAYER} for name in SUPPLIES),
                 f"supply pins: {', '.join(texts)}"
                 + (f"; also {' '.join(sorted(set(supplies) - set(SUPPLIES)))}"
                    if set(supplies) - set(SUPPLIES) else ""))
    return (width, height), {name: value[0] for name, value in signal.items()}


def compare_pins(report, label, found, lef_pins, noun):
    faults = []
    for text, names in (("without a LEF pin", set(found) - set(lef_pins)),
                        ("LEF pins without one", set(lef_pins) - set(found)),
                        ("of another direction", {name for name in set(found) & set(lef_pins)
                                                  if found[name] != lef_pins[name]})):
        if names:
            faults.append(f"{len(names)} {text} ({' '.join(sorted(names)[:5])})")
    if faults:
        report.check(False, f"{label}: {len(found)} {noun} against {len(lef_pins)} LEF signal pins: "
                            + "; ".join(faults))
    else:
        report.check(True, f"{label}: {len(found)} {noun}, as the LEF's signal pins in name and direction")


def check_models(report, records, lef_pins, args):
    for corner in args.lib:
        found = {name: direction(io) for _, lib_corner, name, io in
                 (record for record in records if record[0] == "libpin") if lib_corner == corner}
        compare_pins(report, f"Liberty {corner}", found, lef_pins, f"pins of {TOP}")

    setup, output = {}, {}
    for _, role, _, to, from_edge, to_edge, scene, low, high in (r for r in records if r[0] == "arc"):
        if from_edge != "^":
            continue
        if role == "setup" and to == args.setup_pin:
            setup.setdefault(scene, {})[to_edge] = float(high) * 1e12
        elif role == CLOCK_TO_OUTPUT and to == args.output_pin:
            early, late = output.get(scene, (float("inf"), float("-inf")))
            output[scene] = (min(early, float(low) * 1e12), max(late, float(high) * 1e12))

    corners = list(args.lib)
    complete = all(scene in output and set(setup.get(scene, {})) == {"^", "v"} for scene in corners)
    report.check(complete, f"arcs found in every model: setup {args.setup_pin} to {args.clock}, "
                           f"{args.clock} to {args.output_pin}")
    if not complete:
        return
    rows = [(f"arcs at {args.slew} ps slew and {args.load} fF load", [f"{c:>16}" for c in corners], ""),
            (f"setup {args.setup_pin} to {args.clock} rise, data rise / fall",
             [f"{setup[c]['^']:>8.1f} /{setup[c]['v']:>6.1f}" for c in corners], " ps"),
            (f"{args.clock} rise to {args.output_pin}, early to late",
             [f"{output[c][0]:>8.1f} to{output[c][1]:>6.1f}" for c in corners], " ps")]
    width = max(len(label) for label, _, _ in rows)
    for label, columns, unit in rows:
        report.line(label.ljust(width) + "".join(columns) + unit)
    slow, fast = corners[0], corners[-1]
    report.check(output[fast][1] < output[slow][1],
                 f"{fast} clock-to-output below {slow}'s, so each model holds its own corner")


def check_netlist(report, records, lef_pins, args):
    ports = {name: direction(io) for _, name, io in (r for r in records if r[0] == "port")}
    compare_pins(report, "netlist", ports, lef_pins, f"ports of {TOP}")
    masters = {name: int(count) for _, name, count in (r for r in records if r[0] == "master")}
    fill = sum(count for name, count in masters.items() if FILL_OR_TAP.match(name))
    scan = sum(count for name, count in masters.items() if SCAN_FLOP.match(name))
    scan_ports = [name for name in ports if name.startswith(("scan_in", "scan_out"))]
    report.check(fill == 0 and scan > 0 and scan_ports,
                 f"netlist: {sum(masters.values()):,} instances, {scan:,} scan flops, "
                 f"{len(scan_ports)} scan ports, {fill} fill or tap cells")

    texts = {mode: Path(path).read_text() for mode, path in args.sdc.items()}
    for mode, text in texts.items():
        clocks = re.findall(r"^create_clock\s+-name\s+(\S+)\s+-period\s+(\S+)", text, re.M)
        slacks = {corner: (float(setup), float(hold)) for _, slack_mode, corner, setup, hold in
                  (r for r in records if r[0] == "slack") if slack_mode == mode}
        timed = set(slacks) == set(args.lib) and all(abs(value) < NO_PATH
                                                      for pair in slacks.values() for value in pair)
        same = [other for other, other_text in texts.items() if other != mode and other_text == text]
        summary = "; ".join(f"{corner} setup {setup:+.1f} ps, hold {hold:+.1f} ps"
                            for corner, (setup, hold) in slacks.items())
        report.check(clocks and timed and not same,
                     f"{mode} SDC: {', '.join(f'{name} {float(period):g} ps' for name, period in clocks)}; "
                     f"with the netlist and SPEF, {summary or 'no timing'}"
                     + (f"; same text as {' '.join(same)}" if same else ""))


def check_gds(report, path, size, black_boxes):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        report.check(False, f"GDS: {path} not read: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        report.check(False, f"GDS: {len(tops)} top cells {' '.join(tops[:5])}")
        return
    top = layout.top_cell()
    box = top.dbbox()
    matches = (top.name == TOP and abs(box.left) < EDGE_TOLERANCE and abs(box.bottom) < EDGE_TOLERANCE
               and abs(box.width() - size[0]) < EDGE_TOLERANCE and abs(box.height() - size[1]) < EDGE_TOLERANCE)
    report.check(matches, f"GDS: top cell {top.name}, {box.width():.3f} x {box.height():.3f} um "
                          f"from ({box.left:g}, {box.bottom:g}), against the LEF's {size[0]:.3f} x {size[1]:.3f}")

    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + 1
    empty = sorted(name for name in placed if layout.cell(name).is_empty())
    allowed = re.compile(black_boxes)
    unexpected = [name for name in empty if not allowed.fullmatch(name)]
    report.check(not unexpected, "GDS black boxes: "
                 + (", ".join(f"{name} ({placed[name]} placed)" for name in empty) or "none")
                 + (f"; not allowed: {' '.join(unexpected)}" if unexpected else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="CORNER=PATH, slow corner first")
    parser.add_argument("--spef", nargs="+", required=True, help="CORNER=PATH")
    parser.add_argument("--sdc", nargs="+", required=True, help="MODE=PATH")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--timer", required=True, help="timer command line, to which the script is added")
    parser.add_argument("--script", default=str(Path(__file__).with_suffix(".tcl")))
    parser.add_argument("--platform-libs", required=True, help="folder of the platform's Liberty files")
    parser.add_argument("--work", required=True)
    parser.add_argument("--black-boxes", default="fakeregfile_.*")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--setup-pin", default="s_axis_tdata[0]")
    parser.add_argument("--output-pin", default="m_axis_tdata[0]")
    parser.add_argument("--slew", default="10", help="ps")
    parser.add_argument("--load", default="5", help="fF")
    parser.add_argument("--timeout", type=int, default=1200, help="s, for each timer session")
    args = parser.parse_args()
    args.lib = pairs(args.lib, "lib")
    args.spef = pairs(args.spef, "spef")
    args.sdc = pairs(args.sdc, "sdc")
    Path(args.work).mkdir(parents=True, exist_ok=True)
    report = Report()

    views = [args.lef, args.netlist, args.gds, *args.lib.values(), *args.spef.values(), *args.sdc.values()]
    missing = [path for path in views if not Path(path).is_file() or Path(path).stat().st_size == 0]
    report.check(not missing, f"{len(views) - len(missing)} of {len(views)} view files present"
                 + "".join(f"\n      missing or empty: {path}" for path in missing))
    if missing or set(args.spef) != set(args.lib):
        print("VIEWS FAIL  missing views or corners")
        return 1

    # LEF and both models
    variables = {"VIEW_LEF": args.lef, "VIEW_CORNERS": " ".join(args.lib), "VIEW_CLOCK": args.clock,
                 "VIEW_SETUP_PIN": args.setup_pin, "VIEW_OUTPUT_PIN": args.output_pin,
                 "VIEW_SLEW": args.slew, "VIEW_LOAD": args.load}
    variables.update({f"VIEW_LIB_{corner}": path for corner, path in args.lib.items()})
    records = run_timer(report, args, "abstract", variables)
    size = None
    if records is not None:
        size, lef_pins = check_abstract(report, records, args.lef)
        check_models(report, records, lef_pins, args)
    else:
        report.check(False, "LEF and Liberty models not compared, because the timer did not read them cleanly")

    # Netlist, parasitics and constraints
    variables = {"VIEW_NETLIST": args.netlist, "VIEW_CORNERS": " ".join(args.lib),
                 "VIEW_MODES": " ".join(args.sdc), "VIEW_LOAD": args.load}
    variables.update({f"VIEW_SPEF_{corner}": path for corner, path in args.spef.items()})
    variables.update({f"VIEW_SDC_{mode}": path for mode, path in args.sdc.items()})
    netlist_records = run_timer(report, args, "netlist", variables)
    if netlist_records is not None and size is not None:
        check_netlist(report, netlist_records, lef_pins, args)
    else:
        report.check(False, "netlist and SDCs not compared, because the timer did not read "
                            + ("them" if netlist_records is None else "the LEF") + " cleanly")

    # GDS
    if size is not None:
        check_gds(report, args.gds, size, args.black_boxes)
    else:
        report.check(False, "GDS not compared, because the LEF was not read")

    print("VIEWS PASS" if report.failures == 0 else f"VIEWS FAIL  {report.failures} checks")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
