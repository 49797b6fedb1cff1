#!/usr/bin/env python3
"""Writes small DEFs for the compact floorplan check: a layout, and a pins-only reference."""

import argparse
import math
import re
import sys

sys.path.insert(0, "scripts")
import check_floorplan as check  # noqa: E402

MARGIN, ROW, SITE, PITCH = 2.16, 0.27, 0.054, 0.048
WEST = ["scan_out[%d]" % k for k in range(8)] + ["scan_in[%d]" % k for k in range(8)] + \
    ["scan_en", "test_mode", "hresetn", "hclk", "rst_n", "clk",
     "s_axis_tdata[0]", "s_axis_tdata[1]", "s_axis_tvalid", "hsel", "hwrite", "hready", "hresp"]
EAST = ["m_axis_tdata[0]", "m_axis_tdata[1]", "m_axis_tvalid"]
NORTH = ["obs_in_data[0]", "obs_in_data[1]", "obs_in_valid"]
SOUTH = ["obs_out_data[0]", "obs_out_data[1]", "obs_out_valid"]
OUTPUTS = re.compile(r"(scan_out|m_axis|obs_out|hready$|hresp)")
FLOPS = [("u_ahb_regs.thresh1_q[0]", "hclk"), ("u_iter1.u_clipper.s01_x_q[0]", "clk"),
         ("u_iter1.u_tap_line.t00_q[0]", "clk"), ("u_iter1.u_bank0.acc_q_q[0][0]", "clk"),
         ("u_iter2.u_clipper.s01_x_q[0]", "clk"), ("u_iter2.u_tap_line.t00_q[0]", "clk"),
         ("u_iter2.u_subtract.sub1_data_q[0]", "clk"), ("u_obs_pipe.obs_in_data_q[0]", "clk")]


def dbu(value):
    return int(round(value * 1000))


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def pin_lines(pins):
    lines = [f"PINS {len(pins)} ;"]
    for name, layer, x, y in pins:
        direction = "OUTPUT" if OUTPUTS.match(name) else "INPUT"
        lines += [f"    - {escape(name)} + NET {escape(name)} + DIRECTION {direction} + USE SIGNAL",
                  "      + PORT",
                  f"        + LAYER {layer} ( -12 -12 ) ( 12 12 )",
                  f"        + PLACED ( {dbu(x)} {dbu(y)} ) N ;"]
    return lines + ["END PINS"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="full DEF whose pins are sampled")
    parser.add_argument("--sites", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--swap", nargs=2, default=None)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reference-out")
    parser.add_argument("--chains-out")
    args = parser.parse_args()

    full = check.parse_def(args.reference)
    old_die = full["die"]
    core_width, core_height = args.sites * SITE, args.rows * ROW
    width, height = core_width + 2 * MARGIN, core_height + 2 * MARGIN
    core = (MARGIN, MARGIN, MARGIN + core_width, MARGIN + core_height)
    old_middle = (old_die[0] + old_die[2]) / 2
    middle = (core[0] + core[2]) / 2

    sampled = [(name, *full["pins"][name]) for name in WEST + EAST + NORTH + SOUTH]
    if args.reference_out:
        with open(args.reference_out, "w") as handle:
            handle.write("\n".join(
                ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN belluno_cfr ;",
                 "UNITS DISTANCE MICRONS 1000 ;",
                 f"DIEAREA ( 0 0 ) ( {dbu(old_die[2])} {dbu(old_die[3])} ) ;",
                 "COMPONENTS 0 ;", "END COMPONENTS"]
                + pin_lines([(name, layer, x, y) for name, layer, (x, y) in sampled])
                + ["NETS 0 ;", "END NETS", "END DESIGN", ""]))

    pins = []
    for name, layer, (x, y) in sampled:
        if name in WEST or name in EAST:
            new_x = x if name in WEST else width - (old_die[2] - x)
            pins.append([name, layer, new_x, round(y * height / old_die[3], 3)])
        else:
            new_y = y if name in SOUTH else height - (old_die[3] - y)
            pins.append([name, layer, round(x - old_middle + middle, 3), new_y])
    if args.swap:
        first, second = (next(pin for pin in pins if pin[0] == name) for name in args.swap)
        first[3], second[3] = second[3], first[3]

    sram_width, sram_height = 8.36, 33.6
    north_y = math.floor(round((core[3] - sram_height) / PITCH, 6)) * PITCH
    components = []
    for iteration, west in (("1", core[0]), ("2", middle)):
        x = west + 18.792
        components.append((f"u_iter{iteration}.u_bank0.u_ram.u_macro", "fakeregfile_128x64", "FIXED", x, north_y, "FN"))
        components.append((f"u_iter{iteration}.u_bank1.u_ram.u_macro", "fakeregfile_128x64", "FIXED", x, core[0], "FN"))
    for index, (flop, _) in enumerate(FLOPS):
        components.append((flop, "SDFHx1_ASAP7_75t_L", "PLACED", 40 + 4.05 * index, MARGIN + 170 * ROW, "N"))

    nets = []
    for chain, (flop, _) in enumerate(FLOPS):
        nets.append(f"    - scan_in\\[{chain}\\] ( PIN scan_in[{chain}] ) ( {escape(flop)} SI ) ;")
        nets.append(f"    - scan_out\\[{chain}\\] ( PIN scan_out[{chain}] ) ( {escape(flop)} QN ) ;")
    nets.append("    - scan_en ( PIN scan_en ) " + " ".join(f"( {escape(flop)} SE )" for flop, _ in FLOPS) + " ;")

    top_row = MARGIN + (args.rows - 1) * ROW
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN belluno_cfr ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {dbu(width)} {dbu(height)} ) ;",
             f"ROW ROW_0 asap7sc7p5t {dbu(MARGIN)} {dbu(MARGIN)} FS DO {args.sites} BY 1 STEP 54 0 ;",
             f"ROW ROW_1 asap7sc7p5t {dbu(MARGIN)} {dbu(MARGIN + ROW)} N DO {args.sites} BY 1 STEP 54 0 ;",
             f"ROW ROW_{args.rows - 1} asap7sc7p5t {dbu(MARGIN)} {dbu(top_row)} "
             f"{'N' if (args.rows - 1) % 2 else 'FS'} DO {args.sites} BY 1 STEP 54 0 ;",
             f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {escape(name)} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;"
              for name, master, status, x, y, orient in components]
    lines += ["END COMPONENTS"] + pin_lines(pins) + [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))

    if args.chains_out:
        with open(args.chains_out, "w") as handle:
            handle.write("chain\tposition\tflop\tclock\n")
            for chain, (flop, clock) in enumerate(FLOPS):
                handle.write(f"{chain}\t0\t{flop}\t{clock}\n")


if __name__ == "__main__":
    main()
