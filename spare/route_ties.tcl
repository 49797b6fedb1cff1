# Routing of the spares' tie nets, with every other wire held as it is

source $::env(FLOW_DIR)/common.tcl
set spare_dir $::env(BUILD_DIR)
file mkdir $spare_dir/tie_route

read_physical_libraries
read_def $spare_dir/spare_place/belluno_cfr.def
set block [ord::get_db_block]

# Nets that an earlier try found in the way stay free to move
set free_nets [dict create]
if {[file exists $spare_dir/free_nets.txt]} {
    set free_file [open $spare_dir/free_nets.txt]
    foreach name [split [read $free_file] "\n"] {
        if {$name ne ""} {
            dict set free_nets $name 1
        }
    }
    close $free_file
}

# Held wiring
# Only the tie nets are routed in this session.
source spare/held_wiring.tcl
set held 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [string match "spare_c*_low" [$net getName]]
        || [dict exists $free_nets [$net getName]]} {
        continue
    }
    hold_net_wiring $net
    incr held
}
puts "held nets: $held, free nets: [dict size $free_nets]"

# Route
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -output_drc $spare_dir/tie_route/drc.rpt -verbose 1
write_def $spare_dir/tie_route/ties.def
set faults [check_wiring]
set report [open $spare_dir/tie_route/drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations > 0 || $faults > 0} {
    error "tie routing left $violations violations and $faults wiring faults"
}
