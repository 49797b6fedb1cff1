#!/usr/bin/env bash
# Prove a netlist of belluno_cfr equal to the RTL with eqcheck: equiv.sh NETLIST WORK_DIR [scan|cloned]
set -euo pipefail

netlist=$(realpath "$1")
scan=${3:-}
cloned=
case "$scan" in
    "" | scan) ;;
    cloned) scan=scan; cloned=yes ;;
    *) echo "equiv.sh: unknown netlist kind $scan" >&2; exit 4 ;;
esac

# eqcheck refuses paths through links and inputs in its own folder, so we work in the real
# folder and copy every input one level down.
mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Reference
# A scanned netlist drives scan_out from the chains, so the reference loses those outputs and the
# netlist copy turns them into plain wires.
removed=()
if [ "$scan" = scan ]; then
    removed=(--remove-port scan_out)
fi
gatesyn ref --top belluno_cfr -G "TAPS=$TAPS" "${removed[@]}" \
    -o "$work/in/reference.v" --findings "$work/in/reference.found" \
    --lib "$SLOW_LIBS $MACRO_LIB" $RTL_FILES

# Netlist
if [ "$scan" = scan ]; then
    python3 - "$netlist" "$work/in/netlist.v" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+belluno_cfr\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text = re.sub(r"\boutput(\s*\[7:0\]\s*scan_out\s*;)", r"wire\1", text, count=1)
open(sys.argv[2], "w").write(text)
EOF
else
    cp "$netlist" "$work/in/netlist.v"
fi
if [ -d "${STAGES_DIR:-}" ]; then
    cp -r "$STAGES_DIR" "$work/in/stages"
fi

# Job
libraries=$(printf "'%s', " $SLOW_LIBS $MACRO_LIB)
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: 'belluno_cfr'"
    echo "verilog_design2_top: 'belluno_cfr'"
    echo "liberty_files: [${libraries%, }]"
    if [ -n "$cloned" ]; then
        echo "mode: reset"
        echo "reset: {rst_n: 0, hresetn: 0}"
        echo "reset_cycles: 8"
    else
        echo "mode: replace"
    fi
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'hclk']"
    echo "control_rule: off"
    if [ "$scan" = scan ]; then
        echo "constants: {scan_en: 0}"
    fi
    if [ -d "$work/in/stages" ]; then
        echo "hints: ['in/stages']"
    fi
    echo "threads: $THREADS"
    echo "budget_wall_s: $EQUIV_WALL"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Proof
# Only exit 0 is a pass. The outer time-out catches a run that overstays its own wall budget.
cd "$work"
timeout $((EQUIV_WALL + 120)) eqcheck --config job.yaml
