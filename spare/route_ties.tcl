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
# The router moves finished wires to make way for new ones, so every routed
# net but the tie nets is turned into a special net here, with its shapes as
# special wires that the router must route around. This session only routes
# the tie nets, and their wires are copied into the database afterwards.
set held 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [string match "spare_c*_low" [$net getName]]
        || [dict exists $free_nets [$net getName]]} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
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
