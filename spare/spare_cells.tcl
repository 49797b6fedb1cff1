# Spare cells on the final database of release 1.1

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set spare_dir $::env(BUILD_DIR)
file mkdir $spare_dir/spare_place

read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# 1.1 as it stands
# Fill goes now and is placed again at the end. Every other cell is locked, so
# that nothing but the spares can move.
remove_fillers
set old_place [dict create]
foreach inst [$block getInsts] {
    dict set old_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
}

# Spares at their planned sites
set spares {}
set plan [open $::env(SPARE_PLAN)]
while {[gets $plan line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    lassign [split $line "\t"] cluster name cell x y orient
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "no cell $cell in the libraries"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [string map {FS MX FN MY N R0 S R180} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares $inst
}
close $plan

detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_place $name]} {
        lassign [dict get $old_place $name] x y orient status
        lassign [$inst getLocation] new_x new_y
        if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
            error "cell $name of release 1.1 moved from ($x $y) to ($new_x $new_y)"
        }
        $inst setPlacementStatus $status
    }
}
check_placement -verbose

# Tie nets
# The cluster's tie cell holds every input of its spares low, the flops'
# clock, scan enable and scan input included.
set tie_nets {}
foreach inst $spares {
    if {[string match "*_tie" [$inst getName]]} {
        regexp {^(spare_c[0-9]+)_tie$} [$inst getName] -> cluster
        set net [odb::dbNet_create $block ${cluster}_low]
        $net setSigType SIGNAL
        [$inst findITerm L] connect $net
        lappend tie_nets $net
    }
}
foreach inst $spares {
    regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster
    set net [$block findNet ${cluster}_low]
    if {$net eq "NULL"} {
        error "cluster $cluster has no tie cell"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        }
    }
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

puts "spare cells: [llength $spares], tie nets: [llength $tie_nets]"
write_db $spare_dir/spare_place/belluno_cfr.odb
write_def $spare_dir/spare_place/belluno_cfr.def
