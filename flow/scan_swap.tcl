# Scan flop swap: every plain flop but the reset synchronizer's becomes its scan twin

source $::env(FLOW_DIR)/common.tcl
read_db $::env(BUILD_DIR)/pdn/belluno_cfr.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {![regexp {^(DFF|SDF)} $master]} {
        continue
    }
    if {[regexp {u_reset_sync[./]} $name]} {
        lappend kept $name
        continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master -> drive vt]} {
        error "flop $name is a $master, which has no scan twin"
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_scan_qn]
    }
    $inst rename ${name}__plain
    set scan_flop [odb::dbInst_create $block $twin $name]
    odb::dbInst_destroy $inst
    foreach pin {D CLK QN} {
        [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    # SI takes the flop's own QN until the chains are stitched, which keeps a
    # tie net with thousands of loads out of global placement.
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] kept plain: $kept"

global_connect
save_stage scan_swap
