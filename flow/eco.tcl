# Timing repair on the extracted routed design, rerouted in place

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
read_clocked_db $::env(BUILD_DIR)/route/belluno_cfr.odb {extract_routed -for_timing}
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells
set_dont_touch [get_cells *sync_stage*]
set eco_dir $::env(BUILD_DIR)/eco
file mkdir $eco_dir
report_corner_timing $eco_dir before

# Repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10 -hold_missed_only
detailed_placement
check_placement -verbose
global_route -end_incremental

# Reroute
detailed_route -output_drc $eco_dir/drc.rpt -verbose 1
check_wiring

extract_routed -for_timing
report_corner_timing $eco_dir after

save_stage eco
