#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a placed netlist in the simulator."""

import argparse
import collections
import re
import sys
from pathlib import Path

from simulation import run_bench

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL|R)\s")
MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\)\s*;")
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);")
PATTERN_BITS = 256

# Flops and latches get a clock-to-output delay because the run is zero-delay.
# A flop behind a clock gate or buffer sees its edge some delta cycles after
# an ungated one, and could otherwise take its predecessor's new value.
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
OUTPUT_DELAY_NS = 0.02


def read_chains(path):
    lengths = collections.Counter()
    with open(path) as handle:
        header = handle.readline().split("\t")
        if header[0] != "chain":
            raise SystemExit(f"{path}: not a chain list")
        for line in handle:
            if line.strip():
                lengths[int(line.split("\t")[0])] += 1
    return [lengths[chain] for chain in range(max(lengths) + 1)]


def read_cell_models(model_dir):
    models = {}
    for path in sorted(Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v")):
        name = None
        for line in path.read_text().splitlines():
            match = MODULE.match(line)
            if match:
                name = match.group(1)
                models[name] = {"order": [p.strip() for p in match.group(2).split(",")],
                                "output": [], "input": [], "file": path}
                continue
            match = DIRECTION.match(line)
            if name and match:
                ports = [p.strip() for p in match.group(2).split(",")]
                models[name][match.group(1)].extend(ports)
            if line.strip().startswith("endmodule"):
                name = None
    return models


def write_wrappers(netlist, models, path):
    used = set()
    with open(netlist) as handle:
        for line in handle:
            match = CELL.match(line)
            if match and match.group(2) != "R":
                used.add((match.group(1), match.group(2)))
    missing = sorted({base for base, _ in used if base not in models})
    if missing:
        raise SystemExit(f"no kit model for {', '.join(missing)}")

    lines = ["`timescale 1ns/1ps"]
    for base, flavour in sorted(used):
        model = models[base]
        lines.append(f"module {base}_ASAP7_75t_{flavour} ({', '.join(model['order'])});")
        for port in model["input"]:
            lines.append(f"    input {port};")
        for port in model["output"]:
            lines.append(f"    output {port};")
        if SEQUENTIAL.match(base):
            connections = []
            for port in model["order"]:
                if port in model["output"]:
                    lines.append(f"    wire {port}_model;")
                    lines.append(f"    assign #{OUTPUT_DELAY_NS} {port} = {port}_model;")
                    connections.append(f".{port}({port}_model)")
                else:
                    connections.append(f".{port}({port})")
            lines.append(f"    {base}_ASAP7_75t_R u_model ({', '.join(connections)});")
        else:
            connections = ", ".join(f".{port}({port})" for port in model["order"])
            lines.append(f"    {base}_ASAP7_75t_R u_model ({connections});")
        lines.append("endmodule")
        lines.append("")
    Path(path).write_text("\n".join(lines))
    return sorted({models[base]["file"] for base, _ in used})


def write_bench(lengths, path):
    chains = len(lengths)
    longest = max(lengths)
    length_list = ", ".join(str(n) for n in lengths)
    Path(path).write_text(f"""`timescale 1ns/1ps
module scan_shift_tb;

    localparam int CHAINS = {chains};
    localparam int LENGTH [CHAINS] = '{{{length_list}}};
    localparam int PATTERN_BITS = {PATTERN_BITS};
    localparam int CYCLES = {longest} + PATTERN_BITS;

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // Shift mode
    always #5 clk = ~clk;
    always #5 hclk = ~hclk;

    belluno_cfr dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .s_axis_tdata  (32'd0),
        .s_axis_tvalid (1'b0),
        .m_axis_tdata  (),
        .m_axis_tvalid (),
        .obs_in_data   (256'd0),
        .obs_in_valid  (1'b0),
        .obs_out_data  (),
        .obs_out_valid (),
        .hclk          (hclk),
        .hresetn       (1'b1),
        .hsel          (1'b0),
        .haddr         (13'd0),
        .htrans        (2'b00),
        .hwrite        (1'b0),
        .hsize         (3'b010),
        .hwdata        (32'd0),
        .hready        (1'b1),
        .hrdata        (),
        .hreadyout     (),
        .hresp         (),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // One LFSR a chain, each from its own seed
    logic [15:0] lfsr [CHAINS];
    logic sent [CHAINS][CYCLES];
    int compared [CHAINS];
    int errors [CHAINS];
    int failed = 0;

    initial begin
        for (int k = 0; k < CHAINS; k++) begin
            lfsr[k] = 16'hACE1 ^ (16'h1F35 * (k + 1));
            compared[k] = 0;
            errors[k] = 0;
        end

        // An SDFH flop inverts, so a chain of odd length returns the complement.
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            for (int k = 0; k < CHAINS; k++) begin
                if (cycle >= LENGTH[k] && cycle < LENGTH[k] + PATTERN_BITS) begin
                    logic expected;
                    expected = sent[k][cycle - LENGTH[k]] ^ LENGTH[k][0];
                    compared[k]++;
                    if (scan_out[k] !== expected) begin
                        if (errors[k] < 4)
                            $display("chain %0d: cycle %0d scan_out %b, expected %b",
                                     k, cycle, scan_out[k], expected);
                        errors[k]++;
                    end
                end
                sent[k][cycle] = lfsr[k][0];
                scan_in[k] = lfsr[k][0];
                lfsr[k] = {{lfsr[k][0] ^ lfsr[k][2] ^ lfsr[k][3] ^ lfsr[k][5], lfsr[k][15:1]}};
            end
        end

        for (int k = 0; k < CHAINS; k++) begin
            $display("chain %0d: %0d flops, %0d bits compared, %0d wrong",
                     k, LENGTH[k], compared[k], errors[k]);
            if (errors[k] != 0 || compared[k] != PATTERN_BITS)
                failed++;
        end
        if (failed == 0)
            $display("SCAN SHIFT PASS  %0d chains", CHAINS);
        else begin
            $display("SCAN SHIFT FAIL  %0d of %0d chains", failed, CHAINS);
            $error("scan shift failed");
        end
        $finish;
    end

endmodule
""")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--cell-models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command line as one string, with {files} for the file list and {top}")
    parser.add_argument("--chain-count", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in (args.netlist, args.chains, args.sram_model):
        if not Path(path).is_file():
            raise SystemExit(f"FAIL  {path} is missing")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lengths = read_chains(args.chains)
    if len(lengths) != args.chain_count or 0 in lengths:
        raise SystemExit(f"FAIL  {args.chains} lists chains of {lengths} flops, "
                         f"not {args.chain_count} chains")
    models = read_cell_models(args.cell_models)
    if not models:
        raise SystemExit(f"FAIL  no cell models in {args.cell_models}")
    model_files = write_wrappers(args.netlist, models, work / "cells.v")
    write_bench(lengths, work / "scan_shift_tb.sv")

    sources = [*model_files, work / "cells.v", args.sram_model, args.netlist,
               work / "scan_shift_tb.sv"]
    return run_bench(sources, "scan_shift_tb", work, args.simulator, args.timeout,
                     ("chain ", "SCAN SHIFT"), "SCAN SHIFT")


if __name__ == "__main__":
    sys.exit(main())
