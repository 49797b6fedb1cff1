# Database of the spared layout from the spliced DEF

source $::env(FLOW_DIR)/common.tcl
set spare_dir $::env(BUILD_DIR)
file mkdir $spare_dir/eco

read_physical_libraries
read_def $spare_dir/tie_route/spliced.def
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match "spare_c*" [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match "spare_c*_low" [$net getName]]} {
        $net setDoNotTouch 1
    }
}
check_placement -verbose
if {[check_wiring] > 0} {
    error "the spliced wiring has faults"
}
save_stage eco
