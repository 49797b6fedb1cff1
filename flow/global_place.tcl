# First global placement, timing-driven, and the flop list for scan stitching

source $::env(FLOW_DIR)/common.tcl
read_design_db $::env(BUILD_DIR)/scan_swap/belluno_cfr.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells

global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
report_worst_slack -max

# Clock domain of each flop
# Clock pins are traced back through buffers, inverters and clock gates to
# the port that feeds them.
set block [ord::get_db_block]
set clock_of_net [dict create]

proc clock_port {net} {
    global clock_of_net
    set key [$net getName]
    if {[dict exists $clock_of_net $key]} {
        return [dict get $clock_of_net $key]
    }
    set port unknown
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set port [$bterm getName]
        }
    }
    if {$port eq "unknown"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[regexp {^ICG} $master]} {
                set port [clock_port [[$driver findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set port [clock_port [[$driver findITerm A] getNet]]
            }
        }
    }
    dict set clock_of_net $key $port
    return $port
}

set units [expr {double([$block getDbUnitsPerMicron])}]
file mkdir $::env(BUILD_DIR)/global_place
set flop_list [open $::env(BUILD_DIR)/global_place/flops.tsv w]
puts $flop_list "kind\tname\tx\ty\tclock"
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $units}]
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    puts $flop_list "flop\t[$inst getName]\t$x\t$y\t$clock"
}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)} [$bterm getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $units}]
    puts $flop_list "port\t[$bterm getName]\t$x\t$y\t-"
}
close $flop_list

save_stage global_place
