# Clock insertion delay and skew at the registers, per clock and corner

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set corners $::env(CORNERS)
set database $::env(CLOCK_TREE_DB)
if {![file exists $database]} {
    error "no database at $database"
}

# Timing with the tree
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_clocked_db $database [list read_spef $::env(SPEF)] $corners
} else {
    read_clocked_db $database {estimate_parasitics -placement} $corners
}

# Registers on port paths
set data_inputs {}
foreach port [all_inputs] {
    if {![regexp {^(clk|hclk|rst_n|scan_en|test_mode|scan_in.*)$} [get_full_name $port]]} {
        lappend data_inputs $port
    }
}
set data_outputs {}
foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
        lappend data_outputs $port
    }
}
set port_registers {}
foreach cell [concat \
        [get_fanout -from $data_inputs -endpoints_only -only_cells] \
        [get_fanin -to $data_outputs -startpoints_only -only_cells]] {
    dict set port_registers [get_full_name $cell] 1
}

# Macro masters
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}

# Arrival of the rising edge at each register, midway between early and late.
# The SRAMs and clock gates are no sinks of the tree, so they are left out.
proc register_arrivals {clock corner} {
    global macro_masters
    set head "([get_name [get_clocks $clock]] ^) r "
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set master [get_property $cell ref_name]
        if {$master in $macro_masters || [string match ICG* $master]} continue
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set arrivals [get_full_name $cell] [expr {($early + $late) / 2.0}]
        }
    }
    return $arrivals
}

# Table
set report_file $::env(CLOCK_TREE_REPORT)
set lines {}
lappend lines "Clock tree of [file normalize $database]"
lappend lines "Rising-edge arrival at each register, midway between early and late, SRAMs and clock gates left out."
lappend lines "Port registers have a timed path from or to a data port, and their offset is the largest from the mean."
lappend lines [format "%-6s %-6s %9s %8s %8s %8s %8s %9s %10s" \
    clock corner registers "min ps" "max ps" "mean ps" "skew ps" "port regs" "port off ps"]
foreach clock {clk hclk} {
    foreach corner $corners {
        set arrivals [register_arrivals $clock $corner]
        if {[dict size $arrivals] == 0} {
            error "no register arrivals for $clock at $corner"
        }
        set times [dict values $arrivals]
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set port_count 0
        set port_off 0.0
        dict for {name time} $arrivals {
            if {[dict exists $port_registers $name]} {
                incr port_count
                set port_off [expr {max($port_off, abs($time - $mean))}]
            }
        }
        lappend lines [format "%-6s %-6s %9d %8.1f %8.1f %8.1f %8.1f %9d %10.1f" \
            $clock $corner [llength $times] $low $high $mean [expr {$high - $low}] \
            $port_count $port_off]
    }
}

set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
