# Hand-off views of the final design, one corner or mode a session

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set views_dir $::env(BUILD_DIR)/views
set final_dir $::env(BUILD_DIR)/final
file mkdir $views_dir

switch $::env(VIEW) {
    abstract {
        read_db $final_dir/belluno_cfr.odb
        write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $filler_cells] $views_dir/belluno_cfr.v

        # Signal layers closed over the whole die
        # The block's own wires leave gaps on M1 to M7 that the top's router
        # would otherwise use. The obstructions live only in this session.
        set block [ord::get_db_block]
        set die [$block getDieArea]
        foreach name {M1 M2 M3 M4 M5 M6 M7} {
            set layer [[ord::get_db_tech] findLayer $name]
            odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
        }
        write_abstract_lef $views_dir/belluno_cfr.lef
    }
    constraints {
        # Constraints of one mode as the final timing reads them, port budgets
        # counted from the tree's mean arrival
        set mode $::env(VIEW_MODE)
        read_clocked_db $final_dir/belluno_cfr.odb [list read_spef $final_dir/belluno_cfr.spef] {ss} \
            $::env(VIEW_SDC)
        report_worst_slack -max
        report_worst_slack -min
        write_sdc $views_dir/belluno_cfr_$mode.sdc
    }
    timing {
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
    default {
        error "unknown view $::env(VIEW)"
    }
}
