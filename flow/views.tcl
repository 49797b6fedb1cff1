# Hand-off views of the final design, one corner a session

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set views_dir $::env(BUILD_DIR)/views
set final_dir $::env(BUILD_DIR)/final
file mkdir $views_dir

if {$::env(VIEW) eq "abstract"} {
    read_clocked_db $final_dir/belluno_cfr.odb [list read_spef $final_dir/belluno_cfr.spef] {ss}
    write_abstract_lef $views_dir/belluno_cfr.lef
    write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $filler_cells] $views_dir/belluno_cfr.v

    # Constraints as the final timing reads them, port budgets included
    write_sdc $views_dir/belluno_cfr.sdc
} else {
    # With both corners loaded the fast model takes the slow clock-to-output,
    # so each corner is written alone.
    set corner $::env(VIEW_CORNER)
    read_clocked_db $final_dir/belluno_cfr.odb \
        [list read_spef $views_dir/belluno_cfr_$corner.spef] [list $corner] $::env(VIEW_SDC)
    report_worst_slack -max
    report_worst_slack -min
    write_timing_model -corner $corner -library_name belluno_cfr_$corner -cell_name belluno_cfr \
        $views_dir/belluno_cfr_$corner.lib
}
