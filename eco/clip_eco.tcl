# Release 1.1 clip counters, as an ECO on the final database of release 1.0

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set eco_dir $::env(BUILD_DIR)
set patch_dir $::env(PATCH_DIR)
file mkdir $eco_dir/eco $eco_dir/clone

read_clocked_db $::env(START_DB) {extract_routed -for_timing}
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells
report_corner_timing $eco_dir/eco before

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set max_loads 24

# 1.0 as it stands
# Fill goes now and is placed again at the end. Every 1.0 cell and net is
# recorded, so that placement and repair leave them alone.
remove_fillers
global_route -start_incremental
set old_insts [$block getInsts]
set old_status [dict create]
foreach inst $old_insts {
    dict set old_status [$inst getName] [$inst getPlacementStatus]
}
set old_nets [dict create]
foreach net [$block getNets] {
    dict set old_nets [$net getName] 1
}
set touched [dict create]

proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# A register of 1.0, by its RTL name. Of the original and its copies, the one
# with the fewest loads is taken, since every new load counts against the limit.
proc register {name} {
    set block [ord::get_db_block]
    set best ""
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        if {[string first "$name\$" $inst_name] != 0 || ![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm QN] getNet]
        if {$best eq "" || [load_count $net] < [load_count [[$best findITerm QN] getNet]]} {
            set best $inst
        }
    }
    if {$best eq ""} {
        error "no scan flop holds register $name"
    }
    return $best
}

# The net behind an input port's buffer
proc port_input_net {name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
    return $net
}

# The buffer that drives an output port
proc port_output_buffer {name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "output $name has no driving cell"
}

# Patch ports on 1.0 nets
set registers {
    iter1_strobe_qn u_iter1.u_clipper.s10_strobe_q
    iter1_valid_qn u_iter1.u_clipper.s10_valid_q
    iter2_strobe_qn u_iter2.u_clipper.s10_strobe_q
    iter2_valid_qn u_iter2.u_clipper.s10_valid_q
    ack_seen_qn u_settings_cdc.u_ack_sync.sync_stage2_q
    data_valid_qn u_ahb_regs.data_valid_q
    data_write_qn u_ahb_regs.data_write_q
}
for {set bit 0} {$bit < 20} {incr bit} {
    lappend registers "iter1_excess_qn\[$bit\]" "u_iter1.u_clipper.s10_excess_q\[$bit\]"
    lappend registers "iter2_excess_qn\[$bit\]" "u_iter2.u_clipper.s10_excess_q\[$bit\]"
}
foreach bit {0 1} {
    lappend registers "compute_state_qn\[$bit\]" "u_settings_cdc.compute_state_q\[$bit\]"
    lappend registers "fabric_state_qn\[$bit\]" "u_settings_cdc.fabric_state_q\[$bit\]"
}
foreach bit {0 1 2 3} {
    lappend registers "hold_count_qn\[$bit\]" "u_settings_cdc.hold_count_q\[$bit\]"
}
foreach bit {2 3 4 5} {
    lappend registers "data_addr_qn\[$bit\]" "u_ahb_regs.data_addr_q\[$bit\]"
}

set binding [dict create]
dict for {port name} $registers {
    dict set binding $port [[[register $name] findITerm QN] getNet]
}
# The counters take their reset from a copy of rst_pipe_q[1] of their own,
# since each 1.0 copy already drives up to the limit of 24 loads.
set reset_original [$block findInst "rst_pipe_q\\\[1\\\]\$_DFF_P_"]
if {$reset_original eq "NULL"} {
    error "rst_pipe_q\[1\] is not in the database"
}
set copies 0
foreach inst [$block getInsts] {
    if {[string match "rst_pipe_q*1*_DFF_P__clone*" [$inst getName]]} {
        incr copies
    }
}
set reset_copy [odb::dbInst_create $block [$reset_original getMaster] \
    "[$reset_original getName]_clone[expr {$copies + 1}]"]
[$reset_copy findITerm D] connect [[$reset_original findITerm D] getNet]
touch [[$reset_original findITerm D] getNet]
set reset_net [odb::dbNet_create $block eco_reset_copy_qn]
[$reset_copy findITerm QN] connect $reset_net
dict set binding rst_qn $reset_net

foreach port {hresetn hsel hready hwrite} {
    dict set binding $port [port_input_net $port]
}
dict set binding htrans_1 [port_input_net "htrans\[1\]"]
for {set bit 0} {$bit < 3} {incr bit} {
    dict set binding "hsize\[$bit\]" [port_input_net "hsize\[$bit\]"]
}
for {set bit 0} {$bit < 13} {incr bit} {
    dict set binding "haddr\[$bit\]" [port_input_net "haddr\[$bit\]"]
}

# Pins that move to the patch outputs, and the nets they leave
set moved [dict create]
foreach {port old_port name} {data_valid_d data_valid_d_old u_ahb_regs.data_valid_q
        error_first_d error_first_d_old u_ahb_regs.error_first_q} {
    set pin [[register $name] findITerm D]
    dict set moved $port $pin
    dict set binding $old_port [$pin getNet]
}
set tied_bits {}
set tie_nets [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
    set pin [[port_output_buffer "hrdata\[$bit\]"] findITerm A]
    set net [$pin getNet]
    dict set moved "hrdata_new\[$bit\]" $pin
    set tied 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {$tied} {
        lappend tied_bits $bit
        dict set tie_nets [$net getName] $net
    } else {
        dict set binding "hrdata_old\[$bit\]" $net
    }
}
if {$tied_bits ne {16 19 20 21 23 26 27 28 29 31}} {
    error "1.0 ties hrdata bits $tied_bits low, and the patch was synthesized for another set"
}

# Patch cells
# Flops become their scan twins as they are created. Patch nets that bind to
# a 1.0 net with more than one load in the patch get a buffer of their own, so
# the 1.0 net gains one load and repair can build on the new side.
set ports [dict create]
set port_file [open $patch_dir/ports.tsv r]
while {[gets $port_file line] >= 0} {
    lassign [split $line \t] port direction
    dict set ports $port $direction
}
close $port_file

set pins {}
set patch_loads [dict create]
set pin_file [open $patch_dir/pins.tsv r]
while {[gets $pin_file line] >= 0} {
    lappend pins [split $line \t]
}
close $pin_file
foreach row $pins {
    lassign $row name master pin net
    if {[dict exists $ports $net] && [dict get $ports $net] eq "input"} {
        dict incr patch_loads $net
    }
}

set new_insts {}
set new_flops {}
set patch_nets [dict create]
proc patch_net {net} {
    global patch_nets block binding ports patch_loads new_insts db touched
    if {[dict exists $patch_nets $net]} {
        return [dict get $patch_nets $net]
    }
    if {$net eq "clk" || $net eq "hclk"} {
        error "clock pins are connected after placement"
    }
    if {[dict exists $binding $net]} {
        set old [dict get $binding $net]
        touch $old
        if {[dict get $patch_loads $net] > 1} {
            set created [odb::dbNet_create $block "eco_[string map {[ _ ] {}} $net]"]
            set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] \
                "eco_port_[string map {[ _ ] {}} $net]"]
            [$buffer findITerm A] connect $old
            [$buffer findITerm Y] connect $created
            lappend new_insts $buffer
            dict set patch_nets $net $created
        } else {
            dict set patch_nets $net $old
        }
    } elseif {[dict exists $ports $net] && [dict get $ports $net] eq "input"} {
        error "patch input $net has no 1.0 net"
    } else {
        dict set patch_nets $net [odb::dbNet_create $block "eco_[string map {[ _ ] {} . _ \$ _} $net]"]
    }
    return [dict get $patch_nets $net]
}

set clock_pins [list [list [$reset_copy findITerm CLK] clk]]
lappend new_insts $reset_copy
lappend new_flops $reset_copy
set created_insts [dict create]
foreach row $pins {
    lassign $row name master pin net
    if {![dict exists $created_insts $name]} {
        if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> drive vt]} {
            # The database keeps brackets in a register's name escaped, as 1.0 does.
            set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] \
                [string map {[ \\[ ] \\]} $name]]
            lappend new_flops $inst
        } elseif {[string match DFF* $master]} {
            error "patch flop $name is a $master, which has no scan twin"
        } else {
            set inst [odb::dbInst_create $block [$db findMaster $master] "eco_[string trim $name _]"]
        }
        lappend new_insts $inst
        dict set created_insts $name $inst
    }
    set inst [dict get $created_insts $name]
    if {$net eq "clk" || $net eq "hclk"} {
        lappend clock_pins [list [$inst findITerm $pin] $net]
        continue
    }
    if {[catch {[$inst findITerm $pin] connect [patch_net $net]} message]} {
        error "patch cell $name ($master) pin $pin net $net: $message"
    }
}

# Outputs take over the pins that move
dict for {port pin} $moved {
    set old [$pin getNet]
    touch $old
    $pin disconnect
    $pin connect [patch_net $port]
}

# Tie cells left without loads
set removed_ties {}
dict for {name net} $tie_nets {
    if {[load_count $net] == 0} {
        foreach iterm [$net getITerms] {
            set tie [$iterm getInst]
            lappend removed_ties [$tie getName]
            odb::dbInst_destroy $tie
        }
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}
set old_insts {}
foreach inst [$block getInsts] {
    if {[dict exists $old_status [$inst getName]]} {
        lappend old_insts $inst
    }
}
puts "clip ECO: [llength $new_insts] cells added, [llength $new_flops] of them scan flops,\
    tie cells removed: $removed_ties"

# Placement
# Each new cell goes to the mean of where its nets lead: the driver for a
# net that it reads, the loads for a net that it drives. A few rounds let
# cells that meet only new cells settle between them. Every 1.0 cell is
# locked while the new ones are legalized into free sites.
set new_set [dict create]
foreach inst $new_insts {
    dict set new_set [$inst getName] 1
}
set position [dict create]
foreach inst $new_insts {
    dict set position [$inst getName] {}
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc pin_point {iterm} {
    global position
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $position $name]} {
        return [dict get $position $name]
    }
    return [center $inst]
}

for {set round 0} {$round < 40} {incr round} {
    set next [dict create]
    foreach inst $new_insts {
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
                continue
            }
            set others {}
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} {
                    continue
                }
                if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
                    set point [pin_point $other]
                    if {$point ne {}} {
                        lappend others $point
                    }
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend others [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
            if {[llength $others]} {
                lappend points [mean_point $others]
            }
        }
        if {[llength $points]} {
            dict set next [$inst getName] [mean_point $points]
        } else {
            dict set next [$inst getName] [dict get $position [$inst getName]]
        }
    }
    set position $next
}

# Reset copies
# The patch reads the reset at more places than one register may drive,
# counted through its inverters and buffers as the fanout limit counts them.
# Those inverters and buffers go, the sinks are split by place into groups of
# at most 24, and each group gets a copy of rst_pipe_q[1] with one inverter
# for the sinks that want the reset high.
proc reset_sinks {net inverted} {
    global created_insts reset_path
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(INV|BUF)} $master] && [string match eco_* [$inst getName]]} {
            lappend reset_path $inst
            set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
            set sinks [concat $sinks [reset_sinks [[$inst findITerm Y] getNet] $flip]]
        } else {
            lappend sinks [list $iterm $inverted]
        }
    }
    return $sinks
}

set reset_path {}
set sinks [reset_sinks $reset_net 0]
set path_nets {}
foreach inst $reset_path {
    lappend path_nets [[$inst findITerm Y] getNet]
    set new_insts [lsearch -all -inline -not -exact $new_insts $inst]
    dict unset position [$inst getName]
    odb::dbInst_destroy $inst
}
set sinks [lsort -real -index 2 [lmap sink $sinks {
    concat $sink [lindex [pin_point [lindex $sink 0]] 0]
}]]
set groups [expr {([llength $sinks] + $max_loads - 1) / $max_loads}]
set per_group [expr {([llength $sinks] + $groups - 1) / $groups}]
set reset_copies {}
for {set group 0} {$group < $groups} {incr group} {
    if {$group == 0} {
        set copy $reset_copy
        set net $reset_net
    } else {
        set copy [odb::dbInst_create $block [$reset_original getMaster] \
            "[$reset_original getName]_clone[expr {$copies + 1 + $group}]"]
        [$copy findITerm D] connect [[$reset_original findITerm D] getNet]
        set net [odb::dbNet_create $block eco_reset_copy${group}_qn]
        [$copy findITerm QN] connect $net
        lappend new_insts $copy
        lappend new_flops $copy
        lappend clock_pins [list [$copy findITerm CLK] clk]
    }
    lappend reset_copies $copy
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] eco_reset_inverter$group]
    set high [odb::dbNet_create $block eco_reset$group]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $high
    lappend new_insts $inverter
    set points {}
    foreach sink [lrange $sinks [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]] {
        lassign $sink iterm inverted
        $iterm disconnect
        $iterm connect [expr {$inverted ? $high : $net}]
        lappend points [pin_point $iterm]
    }
    set middle [mean_point $points]
    dict set position [$copy getName] $middle
    dict set position [$inverter getName] $middle
}
foreach net $path_nets {
    if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "clip ECO: [llength $sinks] reset sinks on [llength $reset_copies] copies of rst_pipe_q\[1\]"

foreach inst $old_insts {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
foreach inst $new_insts {
    set point [dict get $position [$inst getName]]
    if {$point eq {}} {
        error "no place found for [$inst getName]"
    }
    $inst setLocation [expr {round([lindex $point 0])}] [expr {round([lindex $point 1])}]
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $old_insts {
    $inst setPlacementStatus [dict get $old_status [$inst getName]]
}

# Clock pins
# Each new flop joins the nearest leaf net of its clock that no clock gate
# and no inversion separates from the port, so no branch of the tree is
# rebuilt. A clk leaf takes at most four new sinks. hclk has seven such
# leaves for 32 new flops, and its period leaves room for eight a leaf.
set leaf_limit {clk 4 hclk 8}
set leaf_root [dict create]
proc clock_root {net} {
    global leaf_root
    set name [$net getName]
    if {[dict exists $leaf_root $name]} {
        return [dict get $leaf_root $name]
    }
    set root other
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {clk hclk}} {
            set root [$bterm getName]
        }
    }
    if {$root eq "other"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set input [[[$iterm getInst] findITerm A] getNet]
                if {$input ne "NULL"} {
                    set root [clock_root $input]
                }
            } elseif {[regexp {^CKINV|^INV} $master]} {
                set root inverted
            }
        }
    }
    dict set leaf_root $name $root
    return $root
}

set leaves {clk {} hclk {}}
set seen [dict create]
foreach inst $old_insts {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set name [$net getName]
    if {[dict exists $seen $name]} {
        continue
    }
    dict set seen $name 1
    set root [clock_root $net]
    if {$root in {clk hclk}} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict lappend leaves $root [list $net [center [$iterm getInst]] 0]
            }
        }
    }
}
puts "clip ECO: [llength [dict get $leaves clk]] clk and [llength [dict get $leaves hclk]] hclk leaf nets without a gate"

proc nearest {candidates point limit} {
    set best -1
    set best_distance 0
    set index 0
    foreach candidate $candidates {
        lassign $candidate net place used
        if {$used < $limit} {
            set distance [expr {abs([lindex $place 0] - [lindex $point 0]) + abs([lindex $place 1] - [lindex $point 1])}]
            if {$best < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
        incr index
    }
    if {$best < 0} {
        error "no candidate net left near $point"
    }
    return $best
}

foreach entry $clock_pins {
    lassign $entry pin clock
    set candidates [dict get $leaves $clock]
    set index [nearest $candidates [center [$pin getInst]] [dict get $leaf_limit $clock]]
    lassign [lindex $candidates $index] net place used
    $pin connect $net
    touch $net
    dict set leaves $clock [lreplace $candidates $index $index [list $net $place [expr {$used + 1}]]]
}

# Scan enable
set enables {}
set seen [dict create]
foreach inst $old_insts {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm SE] getNet]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend enables [list $net [center [$iterm getInst]] 0]
        }
    }
}
foreach flop $new_flops {
    set index [nearest $enables [center $flop] 4]
    lassign [lindex $enables $index] net place used
    [$flop findITerm SE] connect $net
    touch $net
    set enables [lreplace $enables $index $index [list $net $place [expr {$used + 1}]]]
}

# Scan chains
# Chain 0 takes the hclk flops. The clk flops are dealt from south to north
# over chains 1 to 7, in the numbers that keep the chains within one flop of
# each other, and each group goes in at the link of its chain nearest to it.
set chains [dict create]
set clocks [dict create]
set chain_file [open $::env(CHAINS_IN) r]
gets $chain_file
while {[gets $chain_file line] >= 0} {
    lassign [split $line \t] chain index flop clock
    dict lappend chains $chain $flop
    dict set clocks $flop $clock
}
close $chain_file

set groups [dict create]
set fabric_flops {}
set compute_flops {}
foreach flop $new_flops {
    set clock [[[$flop findITerm CLK] getNet] getName]
    set root [clock_root [[$flop findITerm CLK] getNet]]
    dict set clocks [$flop getName] $root
    if {$root eq "hclk"} {
        lappend fabric_flops $flop
    } else {
        lappend compute_flops [list [lindex [center $flop] 1] [lindex [center $flop] 0] $flop]
    }
}
dict set groups 0 $fabric_flops

set total [llength $compute_flops]
for {set chain 1} {$chain <= 7} {incr chain} {
    incr total [llength [dict get $chains $chain]]
}
set base [expr {$total / 7}]
set extra [expr {$total % 7}]
set order {}
for {set chain 1} {$chain <= 7} {incr chain} {
    lappend order [list [llength [dict get $chains $chain]] $chain]
}
set target [dict create]
set rank 0
foreach entry [lsort -integer -decreasing -index 0 $order] {
    lassign $entry length chain
    dict set target $chain [expr {$base + ($rank < $extra ? 1 : 0) - $length}]
    incr rank
}
set compute_flops [lsort -real -index 0 $compute_flops]
set first 0
for {set chain 1} {$chain <= 7} {incr chain} {
    set count [dict get $target $chain]
    if {$count < 0} {
        error "chain $chain is already longer than the balanced length"
    }
    set group {}
    foreach entry [lrange $compute_flops $first [expr {$first + $count - 1}]] {
        lappend group [lindex $entry 2]
    }
    dict set groups $chain $group
    incr first $count
}

proc inst_point {name} {
    return [center [[ord::get_db_block] findInst $name]]
}

dict for {chain group} $groups {
    if {![llength $group]} {
        continue
    }
    set flops [dict get $chains $chain]
    set middle [mean_point [lmap flop $group {center $flop}]]

    # Link between two 1.0 flops nearest the group. Links that touch a
    # synchronizer are left alone, since its flops are dont-touch.
    set best -1
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
        if {[string match *sync_stage* [lindex $flops $index]] ||
                [string match *sync_stage* [lindex $flops [expr {$index + 1}]]]} {
            continue
        }
        lassign [inst_point [lindex $flops $index]] ax ay
        lassign [inst_point [lindex $flops [expr {$index + 1}]]] bx by
        set distance [expr {abs(($ax + $bx) / 2 - [lindex $middle 0]) + abs(($ay + $by) / 2 - [lindex $middle 1])}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }

    # Nearest walk from the link's first flop
    set here [inst_point [lindex $flops $best]]
    set left $group
    set walk {}
    while {[llength $left]} {
        set pick [nearest [lmap flop $left {list $flop [center $flop] 0}] $here 1]
        set flop [lindex $left $pick]
        lappend walk $flop
        set here [center $flop]
        set left [lreplace $left $pick $pick]
    }

    set next_pin [[$block findInst [lindex $flops [expr {$best + 1}]]] findITerm SI]
    set source [$next_pin getNet]
    touch $source
    $next_pin disconnect
    foreach flop $walk {
        [$flop findITerm SI] connect $source
        set source [[$flop findITerm QN] getNet]
    }
    $next_pin connect $source
    set names [lmap flop $walk {$flop getName}]
    dict set chains $chain [concat [lrange $flops 0 $best] $names [lrange $flops [expr {$best + 1}] end]]
    puts "clip ECO: chain $chain takes [llength $walk] flops after [lindex $flops $best]"
}

set chain_file [open $eco_dir/clone/chains.txt w]
puts $chain_file "chain\tposition\tflop\tclock"
dict for {chain flops} $chains {
    set index 0
    foreach flop $flops {
        puts $chain_file "$chain\t$index\t$flop\t[dict get $clocks $flop]"
        incr index
    }
}
close $chain_file

# Register copies, with the counters' copy of rst_pipe_q[1]
set clones_in [open $::env(CLONES_IN) r]
set clones_out [open $eco_dir/clone/clones.tsv w]
puts $clones_out [gets $clones_in]
while {[gets $clones_in line] >= 0} {
    lassign [split $line \t] name loads count
    if {$name eq [$reset_original getName]} {
        set count [expr {$count + [llength $reset_copies]}]
    }
    puts $clones_out "$name\t$loads\t$count"
}
close $clones_in
close $clones_out

# Repair of the new logic alone
# Every 1.0 cell and net is dont-touch, so repair works on what the change added.
proc lock_old {status} {
    global old_insts old_status
    foreach inst $old_insts {
        if {$status eq "LOCKED"} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            $inst setPlacementStatus [dict get $old_status [$inst getName]]
        }
    }
}

foreach inst $old_insts {
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[dict exists $old_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
# Placement estimates read the new paths 35 ps better than the routed and
# extracted layout did in the first run of this stage, so setup is repaired
# with 50 ps in hand and hold with 15.
repair_design
repair_timing -setup -setup_margin 50
repair_timing -hold -hold_margin 15 -hold_missed_only
lock_old LOCKED
detailed_placement
lock_old PLACED
check_placement -verbose

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $old_status [$inst getName]]} {
        lappend added [$inst getName]
    }
}
set report [open $eco_dir/eco/changes.txt w]
puts $report "cells added\t[llength $added]"
puts $report "scan flops added\t[llength $new_flops]"
puts $report "cells removed\t[llength $removed_ties]\t$removed_ties"
puts $report "1.0 nets rewired\t[dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    puts $report "rewired\t$name"
}
foreach name [lsort $added] {
    puts $report "added\t$name"
}
close $report
puts "clip ECO: [llength $added] cells added after repair, [dict size $touched] 1.0 nets rewired"

# Routing of the touched nets
# Wires of every 1.0 net whose pins changed are removed, so the router
# connects the new pins; new nets have none yet.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
# The router shifts cells by a site to reach pins unless they are locked,
# which moved seven 1.0 cells in the first run of this stage.
lock_old LOCKED
global_route -end_incremental
detailed_route -output_drc $eco_dir/eco/drc.rpt -verbose 1
check_wiring
lock_old PLACED

foreach inst $old_insts {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
set_dont_touch [get_cells *sync_stage*]
save_stage eco
