#!/usr/bin/env bash
# Prove a netlist of belluno_cfr with eqcheck: equiv.sh NETLIST WORK_DIR [scan | cloned PLACED_NETLIST CLONE_LIST]
set -euo pipefail

netlist=$(realpath "$1")
kind=${3:-}
case "$kind" in
    "" | scan) ;;
    cloned)
        placed=$(realpath "$4")
        clone_list=$(realpath "$5")
        merge_clones=$(realpath "$(dirname "$0")/../scripts/merge_clones.py")
        ;;
    *) echo "equiv.sh: unknown netlist kind $kind" >&2; exit 4 ;;
esac

# eqcheck refuses paths through links and inputs in its own folder, so we work in the real
# folder and copy every input one level down.
mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/pairs" "$work"/step_*

libraries=$(printf "'%s', " $SLOW_LIBS $MACRO_LIB)

# A scanned netlist drives scan_out from the chains. The netlist copy turns those outputs into
# plain wires, and the reference loses them.
strip_scan_out() {
    python3 - "$1" "$2" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+belluno_cfr\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s*\[7:0\]\s*scan_out\s*;)", r"wire\1", text, count=1)
if count != 1:
    sys.exit(f"{sys.argv[1]}: no scan_out output")
open(sys.argv[2], "w").write(text)
EOF
}

# Cloned netlist
# Every step pairs registers by name and compares from any state, with scan held off. The
# deadline is shared, so the last step gets what the others leave.
if [ "$kind" = cloned ]; then
    python3 "$merge_clones" --placed "$placed" --cloned "$netlist" --clones "$clone_list" \
        --out "$work/pairs"
    levels=$(cat "$work/pairs/levels")
    steps=("merge $placed $work/pairs/merged.v")
    for level in $(seq 1 "$levels"); do
        steps+=("level$level $work/pairs/level$level.twin.v $work/pairs/level$level.cloned.v")
    done

    deadline=$((SECONDS + EQUIV_WALL))
    for step in "${steps[@]}"; do
        read -r name golden candidate <<< "$step"
        mkdir -p "$work/step_$name/in"
        strip_scan_out "$golden" "$work/step_$name/in/golden.v"
        strip_scan_out "$candidate" "$work/step_$name/in/candidate.v"
        budget=$((deadline - SECONDS))
        if [ "$budget" -le 0 ]; then
            echo "equiv.sh: the wall budget ran out before step $name" >&2
            exit 2
        fi
        {
            echo "input_paths: ['in/golden.v', 'in/candidate.v']"
            echo "verilog_design1_top: 'belluno_cfr'"
            echo "verilog_design2_top: 'belluno_cfr'"
            echo "liberty_files: [${libraries%, }]"
            echo "registers: paired"
            echo "clock: ['clk', 'hclk']"
            echo "control_rule: off"
            echo "constants: {scan_en: 0}"
            echo "threads: $THREADS"
            echo "budget_wall_s: $budget"
            echo "report_json: 'report.json'"
            echo "log_file: 'eqcheck.log'"
        } > "$work/step_$name/job.yaml"
        echo "equiv.sh: step $name, $(basename "$golden") against $(basename "$candidate")"
        (cd "$work/step_$name" && timeout $((budget + 120)) eqcheck --config job.yaml)
    done
    echo "equiv.sh: cloned netlist proved in ${#steps[@]} steps, $SECONDS s"
    exit 0
fi

# Reference
mkdir -p "$work/in"
removed=()
if [ "$kind" = scan ]; then
    removed=(--remove-port scan_out)
fi
gatesyn ref --top belluno_cfr -G "TAPS=$TAPS" "${removed[@]}" \
    -o "$work/in/reference.v" --findings "$work/in/reference.found" \
    --lib "$SLOW_LIBS $MACRO_LIB" $RTL_FILES

# Netlist
if [ "$kind" = scan ]; then
    strip_scan_out "$netlist" "$work/in/netlist.v"
else
    cp "$netlist" "$work/in/netlist.v"
fi
if [ -d "${STAGES_DIR:-}" ]; then
    cp -r "$STAGES_DIR" "$work/in/stages"
fi

# Job
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: 'belluno_cfr'"
    echo "verilog_design2_top: 'belluno_cfr'"
    echo "liberty_files: [${libraries%, }]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'hclk']"
    echo "control_rule: off"
    if [ "$kind" = scan ]; then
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
