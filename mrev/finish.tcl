# Database of the fixed layout from the spliced DEF

source $::env(FLOW_DIR)/common.tcl

read_physical_libraries
read_def $::env(BUILD_DIR)/fix/spliced.def
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match "spare_c*" [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match "spare_c*_low" [$net getName]] || [string match "mrev1_*" [$net getName]]} {
        $net setDoNotTouch 1
    }
}
check_placement -verbose
if {[check_wiring] > 0} {
    error "the spliced wiring has faults"
}
save_stage eco
