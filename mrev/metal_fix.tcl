# A netlist patch on a final layout, routed with every other wire held: the
# metal fix of release 1.4 on 1.3's final layout, and the load repair of the
# 1.2 GHz grade on the grade's. START_NAME names the start layout in the
# messages.

source $::env(FLOW_DIR)/common.tcl
set fix_dir $::env(BUILD_DIR)/fix
file mkdir $fix_dir

set start_name [expr {[info exists ::env(START_NAME)] ? $::env(START_NAME) : "release 1.3's final layout"}]

read_physical_libraries
read_def $::env(START_DEF)
set block [ord::get_db_block]

# Patch list
set rows {}
set patch_file [open $::env(MREV_PATCH)]
foreach line [split [read $patch_file] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 4} {
        error "patch line not understood: $line"
    }
    lappend rows $fields
}
close $patch_file
if {[llength $rows] == 0} {
    error "the patch list $::env(MREV_PATCH) moves no pin"
}

# Start database
# Every pin must sit where the start layout has it. A spare that is missing,
# or that an earlier fix has already wired, means that this is not the start
# layout.
foreach row $rows {
    lassign $row name pin old new
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$name is missing, so the start database is not $start_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
    }
    set net [$iterm getNet]
    set current [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {$current ne $old} {
        error "$name/$pin is on $current, not on $old, so the start database is not $start_name"
    }
}

# Reconnect
set changed [dict create]
foreach row $rows {
    lassign $row name pin old new
    set iterm [[$block findInst $name] findITerm $pin]
    set net [$block findNet $new]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $new]
    }
    $iterm disconnect
    $iterm connect $net
    dict set changed $new 1
    if {$old ne "-"} {
        dict set changed $old 1
    }
}
set changed_file [open $fix_dir/changed_nets.txt w]
puts $changed_file [join [lsort [dict keys $changed]] "\n"]
close $changed_file
puts "pins moved: [llength $rows], nets changed: [dict size $changed]"
write_def $fix_dir/patched.def

# Held wiring
# Only the changed nets are routed in this session.
source spare/held_wiring.tcl
set held 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[dict exists $changed [$net getName]]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    hold_net_wiring $net
    incr held
}
puts "held nets: $held"

# Route
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -output_drc $fix_dir/drc.rpt -verbose 1
write_def $fix_dir/routed.def
set faults [check_wiring]
set report [open $fix_dir/drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
if {$violations > 0 || $faults > 0} {
    error "the patch's routing left $violations violations and $faults wiring faults"
}
