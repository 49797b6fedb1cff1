#!/usr/bin/env python3
"""Metastability time constant of the clk synchronizer flops, and their MTBF."""

import argparse
import concurrent.futures
import glob
import gzip
import math
import os
import re
import shutil
import subprocess
import sys
import time

import numpy as np

SECONDS_PER_YEAR = 365.25 * 24 * 3600.0

# Test edge of the clock and length of each transient
CLOCK_EDGE = 600e-12
SIM_END = 1000e-12
RAMP = 30e-12
LOAD_FF = 3.0

# Flops, stimulus and what STA leaves for resolution
SYNCHRONIZERS = [
    {
        "name": "settings_request",
        "option": "request_cell",
        "cell": "SDFHx1_ASAP7_75t_L",
        "transitions": ["data_rise", "data_fall"],
        "f_data": 31.25e6,
        "rate": "the request toggles at most once every 8 hclk cycles",
        "slack": {833: 685.0e-12, 889: 741.0e-12},
        "probe": None,
    },
    {
        "name": "reset",
        "option": "reset_cell",
        "cell": "DFFASRHQNx1_ASAP7_75t_L",
        "transitions": ["reset_release"],
        "f_data": 1.0,
        "rate": "one release of rst_n a second at most, a generous bound since the "
                "specification gives no rate",
        "slack": {833: 706.8e-12, 889: 762.8e-12},
        # This flop's master output hangs at about 0.35 V while the slave is open, and the
        # output inverter takes QN through 50% before the master decides (about 174 ps past the
        # edge). We time the slave node that drives QN to 90% instead, which it reaches
        # only once the master has resolved.
        "probe": ("N_M15_g", 0.9),
    },
]

# Fit acceptance
FIT_MIN_POINTS = 6
FIT_MIN_R2 = 0.995
FIT_DELTA_MAX = 1e-13
FIT_MAX_BEND = 0.25


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_corner(flow_home, corner):
    pattern = os.path.join(flow_home, "platforms/asap7/lib/NLDM",
                           "asap7sc7p5t_SEQ_LVT_%s_nldm_*.lib*" % corner)
    found = sorted(glob.glob(pattern))
    if not found:
        fail("no sequential LVT Liberty file for corner %s (%s)" % (corner, pattern))
    opener = gzip.open if found[0].endswith(".gz") else open
    with opener(found[0], "rt") as handle:
        header = handle.read(20000)
    values = {}
    for key in ("nom_voltage", "nom_temperature", "nom_process"):
        match = re.search(r"\b%s\s*:\s*([-0-9.eE+]+)" % key, header)
        if not match:
            fail("%s missing from the header of %s" % (key, found[0]))
        values[key] = float(match.group(1))
    return os.path.basename(found[0]), values


def extract_cell(netlist, cell):
    """Copy one cell and its parasitic subcircuits, with wire resistors shorted.

    The extracted resistors are a few ohms against sub-fF capacitors, and
    they made each transient about 30 times slower, so their nodes are
    merged and every capacitor is kept. Devices are renamed to N instances
    because the FinFET model is loaded as an OSDI module.
    """
    blocks = []
    current = None
    with open(netlist) as handle:
        for line in handle:
            lower = line.lower()
            if lower.startswith(".subckt"):
                name = line.split()[1]
                if name == cell or name.startswith("PM_%s%%" % cell):
                    current = []
            if current is None:
                continue
            text = " ".join(t for t in line.split() if not t.startswith("$"))
            if text and text != "+" and not text.startswith("*"):
                if text.startswith("+"):
                    current[-1] += " " + text[1:]
                else:
                    current.append(text)
            if lower.startswith(".ends"):
                blocks.append(current)
                current = None
    if not any(block[0].split()[1] == cell for block in blocks):
        fail("cell %s not found in %s" % (cell, netlist))

    lines = []
    resistors = 0
    for block in blocks:
        header, body = block[0], block[1:-1]
        ports = header.split()[2:]
        parent = {}

        def find(node):
            while parent.get(node, node) != node:
                node = parent[node]
            return node

        for element in body:
            if element[0] in "rR":
                resistors += 1
                first, second = find(element.split()[1]), find(element.split()[2])
                if first == second:
                    continue
                if first in ports and second not in ports:
                    parent[second] = first
                else:
                    parent[first] = second

        # ports merged into one node
        kept = {}
        joins = []
        for port in ports:
            root = find(port)
            if root in kept:
                joins.append("vjoin%d %s %s 0" % (len(joins), kept[root], port))
            else:
                kept[root] = port

        def rename(node):
            root = find(node)
            return kept.get(root, root)

        lines.append(header)
        for element in body:
            fields = element.split()
            kind = fields[0][0].upper()
            if kind == "R":
                continue
            if kind == "C":
                fields[1:3] = [rename(n) for n in fields[1:3]]
            elif kind == "M":
                fields[1:5] = [rename(n) for n in fields[1:5]]
                fields[0] = "N" + fields[0][1:]
                fields = [f for f in fields if not f.upper().startswith("W=")]
            lines.append(" ".join(fields))
        lines.extend(joins)
        lines.append(".ends")
    return "\n".join(lines) + "\n", resistors


def drives_output(cell_text, cell, node, output="QN"):
    top = cell_text[cell_text.index(".subckt %s " % cell):]
    lines = [line.split() for line in top[:top.index(".ends")].splitlines()]
    drains = set()
    for fields in lines:
        if len(fields) > 4 and fields[0][0] == "N" and fields[2] == node:
            drains.update((fields[1], fields[3]))
    for fields in lines:
        if fields and fields[0][0] in "xX" and output in fields[1:-1] and drains & set(fields[1:-1]):
            return True
    return output in drains


def ramp(start_value, end_value, center):
    begin = center - RAMP / 2
    return "pwl(0 %s %.15e %s %.15e %s)" % (start_value, begin, start_value,
                                         begin + RAMP, end_value)


def write_deck(path, model_card, cell_file, cell, transition, offset, vdd, temperature,
               reltol, probe=None, clock_stuck=False):
    high = "%.4f" % vdd
    half = vdd / 2

    if clock_stuck:
        clock = "vclk clk 0 0"
    else:
        clock = ("vclk clk 0 pwl(0 0 35p 0 65p {h} 285p {h} 315p 0 "
                 "{a:.6e} 0 {b:.6e} {h})").format(h=high, a=CLOCK_EDGE - RAMP / 2,
                                                   b=CLOCK_EDGE + RAMP / 2)
    event = CLOCK_EDGE - offset

    if transition == "reset_release":
        instance = "xdut 0 vdd clk vdd rstn vdd qn %s" % cell
        stimulus = ["vrstn rstn 0 " + ramp(0, high, event)]
        direction = "fall"
    else:
        instance = "xdut 0 vdd clk 0 d 0 qn %s" % cell
        if transition == "data_rise":
            stimulus = ["vd d 0 " + ramp(0, high, event)]
            direction = "fall"
        else:
            stimulus = ["vd d 0 " + ramp(high, 0, event)]
            direction = "rise"

    deck = [
        "* %s %s offset %.6e" % (cell, transition, offset),
        ".include %s" % model_card,
        ".include %s" % cell_file,
        ".temp %g" % temperature,
        "vdd vdd 0 %s" % high,
        clock,
    ] + stimulus + [
        instance,
        "cload qn 0 %gf" % LOAD_FF,
        ".options reltol=%g" % reltol,
        ".tran 0.5p %.6e" % SIM_END,
        ".measure tran tclk when v(clk)=%.4f rise=2" % half,
        ".measure tran tq when v(qn)=%.4f %s=1 td=%.6e" % (half, direction, CLOCK_EDGE - 100e-12),
        ".measure tran qpre find v(qn) at=%.6e" % (CLOCK_EDGE - 80e-12),
        ".measure tran qend find v(qn) at=%.6e" % SIM_END,
    ]
    if probe:
        node, level = probe
        deck += [
            ".measure tran tp when v(xdut.%s)=%.4f rise=1 td=%.6e" % (node, level * vdd,
                                                                  CLOCK_EDGE - 100e-12),
            ".measure tran pend find v(xdut.%s) at=%.6e" % (node, SIM_END),
        ]
    deck.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(deck) + "\n")
    return direction


class Simulator:
    def __init__(self, args, work, corner_values, model_card, cell_files):
        self.args = args
        self.work = work
        self.vdd = corner_values["nom_voltage"]
        self.temperature = corner_values["nom_temperature"]
        self.model_card = model_card
        self.cell_files = cell_files
        self.count = 0
        self.env = dict(os.environ, OMP_NUM_THREADS="1")

    def run(self, sync, transition, offset):
        self.count += 1
        tag = "%s_%s_%+.6e" % (sync["name"], transition, offset)
        deck = os.path.join(self.work, tag + ".cir")
        direction = write_deck(deck, self.model_card, self.cell_files[sync["name"]],
                               sync["cell"], transition, offset, self.vdd, self.temperature,
                               self.args.reltol, probe=sync["probe"],
                               clock_stuck=self.args.clock_stuck)
        log = deck[:-4] + ".log"
        try:
            done = subprocess.run([self.args.ngspice, "-b", os.path.basename(deck)],
                                  cwd=self.work, env=self.env, capture_output=True,
                                  text=True, timeout=self.args.sim_timeout)
        except subprocess.TimeoutExpired:
            fail("simulation timed out after %d s: %s" % (self.args.sim_timeout, deck))
        output = done.stdout + done.stderr
        with open(log, "w") as handle:
            handle.write(output)
        # a failed measurement also prints an Error line, and is judged below
        errors = [l for l in output.splitlines()
                  if re.match(r"\s*Error", l) and "measure" not in l]
        if done.returncode != 0 or errors:
            fail("simulation failed (exit %d) %s: %s" % (done.returncode, log,
                                                        errors[0] if errors else ""))

        values = {}
        for name in ("tclk", "tq", "qpre", "qend", "tp", "pend"):
            match = re.search(r"^%s\s*=\s*([-0-9.eE+]+)" % name, output, re.M)
            values[name] = float(match.group(1)) if match else None
        for name in ("tclk", "qpre", "qend") + (("pend",) if sync["probe"] else ()):
            if values[name] is None:
                fail("measurement %s missing in %s" % (name, log))

        # state before and after the test edge
        old_high = direction == "fall"
        if old_high != (values["qpre"] > self.vdd / 2) or \
                abs(values["qpre"] - (self.vdd if old_high else 0)) > 0.1 * self.vdd:
            fail("output not preset before the test edge (QN %.3f V) in %s" % (values["qpre"], log))
        if direction == "fall":
            settled_new = values["qend"] < 0.1 * self.vdd
            settled_old = values["qend"] > 0.9 * self.vdd
        else:
            settled_new = values["qend"] > 0.9 * self.vdd
            settled_old = values["qend"] < 0.1 * self.vdd

        finish = values["tq"]
        if sync["probe"]:
            # QN alone can look settled low while the master is still undecided
            finish = values["tp"]
            settled_new = settled_new and values["pend"] > 0.9 * self.vdd
            settled_old = settled_old and values["pend"] < 0.1 * self.vdd

        if settled_new and finish is not None:
            state = "captured"
        elif settled_old:
            state = "missed"
        else:
            state = "unresolved"
        delay = finish - values["tclk"] if finish is not None and state == "captured" else None
        return {"offset": offset, "state": state, "tcq": delay}


def characterize(sim, sync, transition, pool):
    points = []

    # bracket, then bisect to the critical offset
    early, late = 100e-12, -60e-12
    first = sim.run(sync, transition, early)
    second = sim.run(sync, transition, late)
    if first["state"] != "captured":
        fail("%s %s: not captured %.0f ps before the clock" % (sync["cell"], transition, early * 1e12))
    if second["state"] != "missed":
        fail("%s %s: still captured %.0f ps after the clock" % (sync["cell"], transition, -late * 1e12))
    nominal = first["tcq"]
    points += [first, second]

    while early - late > sim.args.resolution:
        middle = 0.5 * (early + late)
        result = sim.run(sync, transition, middle)
        points.append(result)
        if result["state"] == "captured":
            early = middle
        elif result["state"] == "missed":
            late = middle
        else:
            break
    critical = 0.5 * (early + late)

    # logarithmic sweep on the capture side
    exponents = np.arange(-11.0, -17.51, -0.5)
    offsets = [critical + 10.0 ** e for e in exponents]
    points += list(pool.map(lambda o: sim.run(sync, transition, o), offsets))

    floor = max(10 * (early - late), 1e-19)
    chosen = [(p["offset"] - critical, p["tcq"]) for p in points
              if p["state"] == "captured" and floor <= p["offset"] - critical <= FIT_DELTA_MAX]
    chosen.sort()
    fit = {"sync": sync, "transition": transition, "critical": critical, "nominal": nominal,
           "points": points, "used": chosen, "bracket": early - late}
    if len(chosen) < FIT_MIN_POINTS:
        fit["error"] = "%d points in the fit window, %d needed" % (len(chosen), FIT_MIN_POINTS)
        return fit

    logs = np.log([c[0] for c in chosen])
    delays = np.array([c[1] for c in chosen])
    slope, intercept = np.polyfit(logs, delays, 1)
    predicted = slope * logs + intercept
    residual = float(np.sum((delays - predicted) ** 2))
    spread = float(np.sum((delays - delays.mean()) ** 2))
    r2 = 1.0 - residual / spread if spread > 0 else 0.0
    tau = -slope

    # window at zero extra delay, both sides of the critical offset
    fit.update(tau=tau, r2=r2, extra_max=float(delays.max() - nominal))
    if tau <= 0:
        fit["error"] = "non-positive tau %.3g s" % tau
        return fit
    fit["t0"] = 2.0 * math.exp((intercept - nominal) / tau)

    # slope of the deep half against the shallow half, to catch a delay that levels off
    half = len(chosen) // 2
    deep = -np.polyfit(logs[:half + 1], delays[:half + 1], 1)[0]
    shallow = -np.polyfit(logs[half:], delays[half:], 1)[0]
    fit["bend"] = deep / shallow if shallow > 0 else 0.0

    errors = []
    if r2 < FIT_MIN_R2:
        errors.append("r2 %.4f below %.3f" % (r2, FIT_MIN_R2))
    if abs(fit["bend"] - 1.0) > FIT_MAX_BEND:
        errors.append("tau %.2f ps in the deep half of the window against %.2f ps in the shallow "
                      "half, more than %.0f%% apart" % (deep * 1e12, shallow * 1e12, FIT_MAX_BEND * 100))
    if errors:
        fit["error"] = ", ".join(errors)
    return fit


def mtbf_years(t_r, tau, t0, f_clk, f_data):
    log_seconds = t_r / tau - math.log(t0 * f_clk * f_data)
    return math.exp(log_seconds) / SECONDS_PER_YEAR if log_seconds < 700 else math.inf, \
        (log_seconds - math.log(SECONDS_PER_YEAR)) / math.log(10)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", help="folder for decks, logs and results")
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--resolution", type=float, default=1e-19,
                        help="bisection stop width of the offset bracket, s")
    parser.add_argument("--reltol", type=float, default=1e-5)
    parser.add_argument("--sim-timeout", type=int, default=300)
    parser.add_argument("--request-cell", default=SYNCHRONIZERS[0]["cell"])
    parser.add_argument("--reset-cell", default=SYNCHRONIZERS[1]["cell"])
    parser.add_argument("--reset-probe", choices=("slave", "qn"), default="slave",
                        help="time the reset flop at its slave node (90%%) or at QN (50%%, as run M1)")
    parser.add_argument("--clock-stuck", action="store_true",
                        help="hold the clock low, to see the checks fail")
    args = parser.parse_args()
    args.jobs = max(1, min(args.jobs, 4))
    started = time.time()

    try:
        if shutil.which(args.ngspice) is None:
            fail("ngspice not found (%s)" % args.ngspice)
        osdi = os.path.join(args.pdk, "models/osdi/bsimcmg.osdi")
        model_card = os.path.join(args.pdk, "models/ngspice/7nm_%s.pm" % args.corner)
        netlist = os.path.join(args.pdk, "netlist/asap7sc7p5t_28_L.sp")
        for path in (osdi, model_card, netlist):
            if not os.path.isfile(path):
                fail("missing kit file %s" % path)
        liberty, corner_values = read_corner(args.flow_home, args.corner)
        print("corner %s: Liberty %s names %.2f V, %g C, process %g; model card %s"
              % (args.corner, liberty, corner_values["nom_voltage"], corner_values["nom_temperature"],
                 corner_values["nom_process"], os.path.basename(model_card)))

        # ngspice runs inside the work folder, so the decks name files by full path
        args.work = os.path.abspath(args.work)
        os.makedirs(args.work, exist_ok=True)
        for old in glob.glob(os.path.join(args.work, "*.cir")) + glob.glob(os.path.join(args.work, "*.log")):
            os.remove(old)
        with open(os.path.join(args.work, ".spiceinit"), "w") as handle:
            # ngspice starts two OpenMP threads a run unless told otherwise
            handle.write("set num_threads=1\nosdi %s\n" % osdi)

        cell_files = {}
        for sync in SYNCHRONIZERS:
            sync["cell"] = getattr(args, sync["option"])
            text, resistors = extract_cell(netlist, sync["cell"])
            if sync["name"] == "reset" and args.reset_probe == "qn":
                sync["probe"] = None
            if sync["probe"] and not drives_output(text, sync["cell"], sync["probe"][0]):
                fail("probe node %s of cell %s does not drive QN" % (sync["probe"][0], sync["cell"]))
            cell_files[sync["name"]] = os.path.join(args.work, sync["cell"] + ".sp")
            with open(cell_files[sync["name"]], "w") as handle:
                handle.write(text)
            print("%s: %d wire resistors shorted, capacitors kept" % (sync["cell"], resistors))

        sim = Simulator(args, args.work, corner_values, model_card, cell_files)
        cases = [(s, t) for s in SYNCHRONIZERS for t in s["transitions"]]
        # one bisection chain per transition, the sweeps share what is left of the jobs
        sweeps = concurrent.futures.ThreadPoolExecutor(max(1, args.jobs - len(cases) + 1))
        with concurrent.futures.ThreadPoolExecutor(len(cases)) as chains:
            fits = list(chains.map(lambda c: characterize(sim, c[0], c[1], sweeps), cases))
        sweeps.shutdown()

        # raw points
        with open(os.path.join(args.work, "points.tsv"), "w") as handle:
            handle.write("cell\ttransition\toffset_s\tdelta_s\tstate\ttcq_s\n")
            for fit in fits:
                for p in sorted(fit["points"], key=lambda p: p["offset"]):
                    handle.write("%s\t%s\t%.12e\t%.6e\t%s\t%s\n" % (
                        fit["sync"]["cell"], fit["transition"], p["offset"], p["offset"] - fit["critical"],
                        p["state"], "%.6e" % p["tcq"] if p["tcq"] is not None else "-"))

        print()
        print("%-24s %-14s %-12s %9s %9s %9s %8s %6s %6s %9s %10s" % (
            "cell", "transition", "timed_at", "tcq_ps", "dt0_ps", "tau_ps", "T0_fs", "r2", "bend",
            "points", "extra_ps"))
        bad = []
        for fit in fits:
            probe = fit["sync"]["probe"]
            timed_at = "%s %.0f%%" % (probe[0], probe[1] * 100) if probe else "QN 50%"
            if "tau" in fit and fit["tau"] > 0:
                print("%-24s %-14s %-12s %9.2f %9.3f %9.3f %8.3f %6.4f %6.3f %9d %10.1f" % (
                    fit["sync"]["cell"], fit["transition"], timed_at, fit["nominal"] * 1e12,
                    fit["critical"] * 1e12, fit["tau"] * 1e12, fit["t0"] * 1e15, fit["r2"], fit["bend"],
                    len(fit["used"]), fit["extra_max"] * 1e12))
            if "error" in fit:
                bad.append("%s %s: poor fit, %s" % (fit["sync"]["cell"], fit["transition"], fit["error"]))

        print()
        print("%-18s %-14s %7s %8s %10s %12s" % ("synchronizer", "transition", "period", "t_r_ps",
                                                 "f_data_hz", "log10_mtbf_y"))
        rows = []
        for fit in fits:
            sync = fit["sync"]
            if "error" in fit:
                continue
            for period, t_r in sorted(sync["slack"].items()):
                f_clk = 1.0 / (period * 1e-12)
                years, log10_years = mtbf_years(t_r, fit["tau"], fit["t0"], f_clk, sync["f_data"])
                rows.append((sync["name"], sync["cell"], fit["transition"], fit["tau"] * 1e12,
                             fit["t0"] * 1e15, fit["r2"], len(fit["used"]), fit["nominal"] * 1e12,
                             period, t_r * 1e12, f_clk, sync["f_data"], log10_years))
                print("%-18s %-14s %7d %8.1f %10.4g %12.1f" % (sync["name"], fit["transition"], period,
                                                               t_r * 1e12, sync["f_data"], log10_years))

        for sync in SYNCHRONIZERS:
            print("%s: f_data %.4g Hz, %s" % (sync["name"], sync["f_data"], sync["rate"]))

        with open(os.path.join(args.work, "sync_mtbf.tsv"), "w") as handle:
            handle.write("synchronizer\tcell\ttransition\ttau_ps\tt0_fs\tr2\tfit_points\ttcq_nom_ps\t"
                         "period_ps\tt_r_ps\tf_clk_hz\tf_data_hz\tlog10_mtbf_years\n")
            for row in rows:
                handle.write("%s\t%s\t%s\t%.4f\t%.4f\t%.5f\t%d\t%.3f\t%d\t%.1f\t%.6g\t%.6g\t%.2f\n" % row)

        if bad:
            fail("; ".join(bad))
        print()
        print("PASS %d simulations in %.0f s, results in %s" % (
            sim.count, time.time() - started, os.path.join(args.work, "sync_mtbf.tsv")))
        return 0
    except Failure as error:
        print("FAIL %s" % error)
        return 1


if __name__ == "__main__":
    sys.exit(main())
