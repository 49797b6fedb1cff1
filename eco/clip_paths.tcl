# Worst paths through the release 1.1 logic on the ECO's final layout

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
read_clocked_db $::env(BUILD_DIR)/final/belluno_cfr.odb \
    [list read_spef $::env(BUILD_DIR)/final/belluno_cfr.spef]
set new_cells [get_cells {eco_* u_clip_count.*}]

puts "worst setup through the new cells, SS"
report_checks -path_delay max -scenes ss -through $new_cells -format full -digits 1
puts "worst hold through the new cells, FF"
report_checks -path_delay min -scenes ff -through $new_cells -format end -digits 1
puts "worst setup into the new flops, SS, by clock group"
report_checks -path_delay max -scenes ss -to [get_cells u_clip_count.*] -format end \
    -group_path_count 3 -digits 1
