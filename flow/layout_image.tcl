# Picture of the placed design

source $::env(FLOW_DIR)/common.tcl
read_physical_libraries
read_def $::env(BUILD_DIR)/place/belluno_cfr.def

# The supply grid hides the cells at this scale, so no metal is drawn.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 800 {*}$hidden $::env(BUILD_DIR)/place/layout.png
