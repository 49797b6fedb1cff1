# Synthesis of belluno_cfr at the slow corner, run by gatesyn

set out $::env(SYNTH_DIR)
file mkdir $out

# Libraries
# The macro view comes last, because the first library sets the units (ps and fF).
read_liberty {*}$::env(SLOW_LIBS)
read_liberty $::env(MACRO_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(CELL_LEFS) $::env(MACRO_LEF)

# Barred cells
# Scan flops replace plain ones after the floorplan, and only DFFHQN has a scan twin, so synthesis
# keeps to DFFHQN and the asynchronous flop of the reset synchronizer.
set_dont_use {*SDF* *DFFHQx4* *DFFLQ* *DHLx* *DLLx* *x1p* *xp*}

# Registers
# The layout scripts find registers by name, so none is merged or dropped, constant and
# duplicate ones included. Each also keeps its polarity, which the equivalence check needs.
set_thread_count $::env(THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design and constraints
read_rtl -top belluno_cfr -parameter TAPS=$::env(TAPS) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Every instantiated clock gate stays, also one whose enable turns out constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# Build
synthesize -effort high -stages $out/stages

# Netlist and reports
write_netlist $out/belluno_cfr.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -path_count 20000 -format end > $out/endpoints.txt

# Worst path per unit
set units {u_stream_in u_iter1.u_clipper u_iter1.u_tap_line u_iter1.u_bank0 u_iter1.u_bank1
    u_iter1.u_delay_line u_iter1.u_subtract u_iter2.u_clipper u_iter2.u_tap_line u_iter2.u_bank0
    u_iter2.u_bank1 u_iter2.u_delay_line u_iter2.u_subtract u_ahb_regs u_settings_cdc u_obs_pipe}
file delete $out/units.txt
foreach unit $units {
    set registers [get_cells -quiet $unit.*]
    if {[llength $registers]} {
        report_checks -to $registers >> $out/units.txt
    }
}

# Figures for the floorplan
set cells [get_cells *]
set cell_area 0.0
set flops 0
set flop_area 0.0
set slvt 0
set macros 0
foreach cell $cells {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFF* $master]} {
        incr flops
        set flop_area [expr {$flop_area + $area}]
    }
    if {[string match *_SL $master]} {
        incr slvt
    }
}
set count [expr {[llength $cells] - $macros}]
set scan_flop_area [get_property [lindex [get_lib_cells */SDFHx1_ASAP7_75t_L] 0] area]
set scan_area [expr {$cell_area - $flop_area + $flops * $scan_flop_area}]

set report [open $out/area.json w]
puts $report "{"
puts $report "  \"cells\": $count,"
puts $report "  \"cell_area_um2\": [format %.3f $cell_area],"
puts $report "  \"flops\": $flops,"
puts $report "  \"flop_area_um2\": [format %.3f $flop_area],"
puts $report "  \"scan_flop_area_um2\": [format %.4f $scan_flop_area],"
puts $report "  \"scan_counted_area_um2\": [format %.3f $scan_area],"
puts $report "  \"slvt_cells\": $slvt,"
puts $report "  \"macros\": $macros,"
puts $report "  \"setup_slack_ps\": [format %.1f [worst_slack -max]]"
puts $report "}"
close $report
