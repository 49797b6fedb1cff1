# Fill, final checks, final database and extraction

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(BUILD_DIR)/eco/belluno_cfr.odb
read_corner_libraries
set_parasitics
set final_dir $::env(BUILD_DIR)/final
file mkdir $final_dir

# Fill
# Filler cells only, because decap cells placed among routed wires can break
# the spacing rules.
filler_placement $filler_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Checks
check_placement -verbose
check_wiring
detailed_route -check_only -output_drc $final_dir/drc.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# Final database
# Written ahead of extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $filler_cells] \
    $final_dir/belluno_cfr.v

# Extraction and timing
extract_routed
write_spef $final_dir/belluno_cfr.spef
read_spef $final_dir/belluno_cfr.spef
read_sdc $::env(SDC_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_corner_timing $final_dir final
report_clock_min_period
