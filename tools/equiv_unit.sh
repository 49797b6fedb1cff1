#!/usr/bin/env bash
# Prove a changed unit equal to the same unit of an earlier release's RTL, after a reset:
#   equiv_unit.sh TOP GOLDEN_RTL_DIR CANDIDATE_RTL_DIR WORK_DIR
# Step netlist: a synthesis of the candidate unit against the candidate RTL, from any state.
# Step rtl: the earlier RTL against that netlist, from a reset of two clk ticks, with scan off.
# The two steps together take the candidate RTL to the earlier RTL. Only exit 0 passes.
set -euo pipefail

top=$1
golden_dir=$(realpath "$2")
candidate_dir=$(realpath "$3")
mkdir -p "$4"
work=$(realpath "$4")
here=$(realpath "$(dirname "$0")")
rm -rf "$work/in" "$work"/step_*
mkdir -p "$work/in"

libraries=$(printf "'%s', " $SLOW_LIBS $MACRO_LIB)
golden_files=$(ls "$golden_dir"/*.sv)
candidate_files=$(ls "$candidate_dir"/*.sv)

# References of both units, and the candidate's synthesis
gatesyn ref --top "$top" -G "TAPS=$TAPS" -o "$work/in/golden.v" --findings "$work/in/golden.found" \
    --lib "$SLOW_LIBS $MACRO_LIB" $golden_files
gatesyn ref --top "$top" -G "TAPS=$TAPS" -o "$work/in/candidate.v" --findings "$work/in/candidate.found" \
    --lib "$SLOW_LIBS $MACRO_LIB" $candidate_files
UNIT_OUT="$work/in/synth" UNIT_TOP="$top" UNIT_FILES="$candidate_files" \
    gatesyn "$here/synth_unit.tcl" > "$work/in/synth.log" 2>&1 || { tail -20 "$work/in/synth.log"; exit 5; }

# The deadline is shared, so the last step gets what the first leaves.
deadline=$((SECONDS + EQUIV_WALL))
for step in netlist rtl; do
    dir=$work/step_$step
    mkdir -p "$dir/in"
    if [ $step = netlist ]; then
        reference=$work/in/candidate.v
    else
        reference=$work/in/golden.v
    fi
    cp "$reference" "$dir/in/reference.v"
    cp "$reference.boxes" "$dir/in/reference.v.boxes"
    cp "$work/in/synth/netlist.v" "$dir/in/netlist.v"
    cp -r "$work/in/synth/stages" "$dir/in/stages"
    budget=$((deadline - SECONDS))
    if [ "$budget" -le 0 ]; then
        echo "equiv_unit.sh: the wall budget ran out before step $step" >&2
        exit 2
    fi
    {
        echo "input_paths:"
        echo "  - ['in/reference.v', 'in/reference.v.boxes']"
        echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [${libraries%, }]"
        if [ $step = netlist ]; then
            echo "mode: replace"
            echo "clock: ['clk', 'hclk']"
        else
            # In the unit, hclk reaches only the SRAM's write clock pin, which both designs
            # share and which is compared at the pin; every register is on clk, so the reset's
            # ticks are clk's. Registers that no reset sets may be picked after the reset.
            echo "mode: reset"
            echo "reset: {rst: 1}"
            echo "reset_cycles: 2"
            echo "unset_registers: chosen_after_reset"
            echo "clock: ['clk']"
            echo "constants: {scan_en: 0}"
        fi
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "control_rule: off"
        echo "hints: ['in/stages']"
        echo "threads: $THREADS"
        echo "budget_wall_s: $budget"
        echo "report_json: 'report.json'"
        echo "log_file: 'eqcheck.log'"
    } > "$dir/job.yaml"
    echo "equiv_unit.sh: step $step"
    (cd "$dir" && timeout $((budget + 120)) eqcheck --config job.yaml)
done
echo "equiv_unit.sh: $top proved in two steps, $SECONDS s"
