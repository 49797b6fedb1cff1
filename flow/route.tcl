# Global and detailed routing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
read_clocked_db $::env(BUILD_DIR)/cts/belluno_cfr.odb {estimate_parasitics -placement}
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells
set_dont_touch [get_cells *sync_stage*]
set route_dir $::env(BUILD_DIR)/route
file mkdir $route_dir

# Global route
global_route -congestion_iterations 100 -congestion_report_file $route_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global routes
repair_design
repair_timing -setup -setup_margin 15
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

# Global route of the repaired design
global_route -congestion_iterations 100 -congestion_report_file $route_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing $route_dir global_route
write_db $route_dir/global_route.odb

# Detailed route
detailed_route -output_drc $route_dir/drc.rpt -verbose 1
check_wiring

save_stage route
