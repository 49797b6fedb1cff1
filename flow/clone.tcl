# Copies of registers that drive too many loads, split by placed location

source $::env(FLOW_DIR)/common.tcl
read_design_db $::env(BUILD_DIR)/place/belluno_cfr.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells
set_dont_touch [get_cells *sync_stage*]

# The first flop behind the reset synchronizer takes the reset's asynchronous
# assertion. Copies of it could resolve that edge in different cycles, so it
# stays single and repair buffers the copies of the second flop behind it.
set_dont_touch [get_cells {rst_pipe_q[0]*}]
set clone_dir $::env(BUILD_DIR)/clone
file mkdir $clone_dir
set block [ord::get_db_block]

# A register's loads are the cell pins and ports that read its value through any number of
# buffers and inverters. The scan successor is one of them, so a copy takes 23 data loads.
# A release may copy to a lower count, so that the repair below has a load in hand.
set max_loads 24
if {[info exists ::env(CLONE_MAX_LOADS)]} {
    set max_loads $::env(CLONE_MAX_LOADS)
}
set data_loads [expr {$max_loads - 1}]

proc clock_slack {clock} {
    set worst [find_timing_paths -path_group $clock -group_path_count 1]
    set total 0.0
    foreach path [find_timing_paths -path_group $clock -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
    }
    return [format "%.2f %.2f" [get_property $worst slack] $total]
}

# Timing at placement
estimate_parasitics -placement
set slack_before [dict create]
foreach clock {clk hclk} {
    dict set slack_before $clock [clock_slack $clock]
}
report_worst_slack -max
report_tns

# Scan chains
set chains [dict create]
set chain_of [dict create]
set chain_file [open $::env(CHAINS) r]
gets $chain_file
while {[gets $chain_file line] >= 0} {
    lassign [split $line \t] chain position flop clock
    dict lappend chains $chain $flop
    dict set chain_of $flop [list $chain $clock]
}
close $chain_file

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Port buffers count as loads, since buffer_ports keeps one on every port.
proc is_pass_through {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
        return ""
    }
    if {[regexp {^(BUF|HB[0-9])} $master]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)} $master]} {
        return inverter
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Walks the tree below a net. Leaves are {iterm-or-bterm polarity}, and the
# buffers and inverters passed on the way go into the list named by cells.
proc tree_leaves {net polarity cells_name} {
    upvar 1 $cells_name cells
    set leaves {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind [is_pass_through $inst]
        set next [output_net $inst]
        if {$kind eq "" || $next eq "NULL"} {
            lappend leaves [list $iterm $polarity]
            continue
        }
        lappend cells $inst
        set next_polarity [expr {$kind eq "inverter" ? !$polarity : $polarity}]
        lappend leaves {*}[tree_leaves $next $next_polarity cells]
    }
    foreach bterm [$net getBTerms] {
        lappend leaves [list $bterm $polarity]
    }
    return $leaves
}

proc leaf_point {leaf} {
    set box [[lindex $leaf 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {leaves} {
    set x 0
    set y 0
    foreach leaf $leaves {
        lassign [leaf_point $leaf] leaf_x leaf_y
        incr x $leaf_x
        incr y $leaf_y
    }
    set count [llength $leaves]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Cuts the leaves along the longer side of their bounding box until every
# group fits, keeping the group sizes even.
proc split_by_location {leaves size} {
    set count [llength $leaves]
    set groups [expr {($count + $size - 1) / $size}]
    if {$groups <= 1} {
        return [list $leaves]
    }
    set xs {}
    set ys {}
    set keyed {}
    foreach leaf $leaves {
        lassign [leaf_point $leaf] x y
        lappend xs $x
        lappend ys $y
        lappend keyed [list $x $y $leaf]
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted {}
    foreach entry [lsort -integer -index $axis $keyed] {
        lappend sorted [lindex $entry 2]
    }
    set first_groups [expr {$groups / 2}]
    set cut [expr {($count * $first_groups + $groups - 1) / $groups}]
    return [concat [split_by_location [lrange $sorted 0 $cut-1] $size] \
        [split_by_location [lrange $sorted $cut end] $size]]
}

# The first stages of synchronizers are dont_touch but sit on the scan chains,
# so their pins are rewired with the flag lifted for the edit.
proc rewire {term net} {
    set inst ""
    if {![string match *dbBTerm $term]} {
        set inst [$term getInst]
    }
    set locked [expr {$inst ne "" && [$inst isDoNotTouch]}]
    if {$locked} {
        $inst setDoNotTouch 0
    }
    $term disconnect
    if {$net ne "NULL"} {
        $term connect $net
    }
    if {$locked} {
        $inst setDoNotTouch 1
    }
}

proc attach {leaf net} {
    rewire [lindex $leaf 0] $net
}

proc place_at {inst point} {
    lassign $point x y
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
set inverter_count 0

# Hangs a group of leaves on a register's output net, with an inverter for the
# leaves of the other polarity. The inverters are named apart from the
# registers, so that patterns on register names never find them.
proc drive_group {net group} {
    global block inverter_master inverter_count
    set inverted {}
    foreach leaf $group {
        if {[lindex $leaf 1]} {
            lappend inverted $leaf
        } else {
            attach $leaf $net
        }
    }
    if {$inverted eq {}} {
        return
    }
    incr inverter_count
    set inverter [odb::dbInst_create $block $inverter_master clone_inverter$inverter_count]
    set inverted_net [odb::dbNet_create $block clone_inverter${inverter_count}_net]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted_net
    place_at $inverter [centroid $inverted]
    foreach leaf $inverted {
        attach $leaf $inverted_net
    }
}

# Scan successors are left out of the groups and stitched again at the end.
proc is_scan_link {leaf} {
    set term [lindex $leaf 0]
    if {[string match *dbBTerm $term]} {
        return [string match {scan_out*} [$term getName]]
    }
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "SI"} {
        return 1
    }
    if {[regexp {^output[0-9]+$} [$inst getName]]} {
        foreach bterm [[output_net $inst] getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                return 1
            }
        }
    }
    return 0
}

proc free_name {name} {
    global block
    set index 1
    while {[$block findInst ${name}_clone$index] ne "NULL"} {
        incr index
    }
    return ${name}_clone$index
}

proc clone_register {register} {
    global block data_loads
    set net [output_net $register]
    set cells {}
    set leaves [tree_leaves $net 0 cells]
    set data {}
    set links {}
    foreach leaf $leaves {
        if {[is_scan_link $leaf]} {
            lappend links $leaf
        } else {
            lappend data $leaf
        }
    }

    # Buffers and inverters of the old tree
    foreach leaf $leaves {
        rewire [lindex $leaf 0] NULL
    }
    set cell_nets {}
    foreach cell $cells {
        lappend cell_nets [output_net $cell]
        odb::dbInst_destroy $cell
    }
    foreach cell_net $cell_nets {
        if {[llength [$cell_net getITerms]] == 0 && [llength [$cell_net getBTerms]] == 0} {
            odb::dbNet_destroy $cell_net
        }
    }
    foreach leaf $links {
        attach $leaf $net
    }

    # The original keeps the group nearest to it.
    set groups [split_by_location $data $data_loads]
    set box [$register getBBox]
    set here_x [$box xMin]
    set here_y [$box yMin]
    set nearest 0
    set best_distance -1
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [centroid [lindex $groups $index]] x y
        set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best_distance $distance
            set nearest $index
        }
    }
    set groups [linsert [lreplace $groups $nearest $nearest] 0 [lindex $groups $nearest]]
    drive_group $net [lindex $groups 0]

    set copies {}
    foreach group [lrange $groups 1 end] {
        set name [free_name [$register getName]]
        set copy [odb::dbInst_create $block [$register getMaster] $name]
        set copy_net [odb::dbNet_create $block [$net getName][string range $name [string length [$register getName]] end]]
        [$copy findITerm QN] connect $copy_net
        place_at $copy [centroid $group]
        drive_group $copy_net $group
        lappend copies $copy
    }

    # Inputs of the copies, once every group has its driver again
    foreach iterm [$register getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] || $pin eq "SI" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach copy $copies {
            [$copy findITerm $pin] connect [$iterm getNet]
        }
    }
    set names {}
    foreach copy $copies {
        lappend names [$copy getName]
    }
    return [list [llength $leaves] $names]
}

# Scan links of the copies
# By default each copy follows its original in the chain. With nearest, a
# copy goes where it adds the least scan wire, since copies stand up to
# tens of um from their originals.
set copy_links [expr {[info exists ::env(CHAIN_COPY_LINKS)] ? $::env(CHAIN_COPY_LINKS) : "after"}]

proc flop_point {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc link_length {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The first flop of a chain keeps its place behind the scan input port.
proc insert_nearest {flops copy} {
    set point [flop_point $copy]
    set previous [flop_point [lindex $flops 0]]
    set count [llength $flops]
    set best_index $count
    set best_cost [link_length [flop_point [lindex $flops end]] $point]
    for {set index 1} {$index < $count} {incr index} {
        set next [flop_point [lindex $flops $index]]
        set cost [expr {[link_length $previous $point] + [link_length $point $next] - [link_length $previous $next]}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best_index $index
        }
        set previous $next
    }
    linsert $flops $best_index $copy
}

# Cloning
# A copy loads from the same net as its original, so the register before it can
# gain loads in turn. Passes go on until no register is over the limit.
set clone_list [open $clone_dir/clones.tsv w]
puts $clone_list "register\tloads\tcopies"
set cloned [dict create]
for {set pass 1} {$pass <= 4} {incr pass} {
    set over {}
    foreach inst [$block getInsts] {
        if {![is_register $inst] || [$inst isDoNotTouch]} {
            continue
        }
        # The hclk side (AHB-Lite slave, fabric half of the settings transfer) is left to repair.
        set name [$inst getName]
        if {[dict exists $chain_of $name] && [lindex [dict get $chain_of $name] 1] eq "hclk"} {
            continue
        }
        set net [output_net $inst]
        if {$net eq "NULL"} {
            continue
        }
        set cells {}
        if {[llength [tree_leaves $net 0 cells]] > $max_loads} {
            lappend over $inst
        }
    }
    puts "cloning pass $pass: [llength $over] registers over $max_loads loads"
    if {$over eq {}} {
        break
    }
    foreach register $over {
        set name [$register getName]
        if {![dict exists $chain_of $name]} {
            error "$name is on no scan chain"
        }
        set slack [get_property [get_pins $name/QN] slack_max]
        lassign [clone_register $register] loads copies
        puts $clone_list "$name\t$loads\t[llength $copies]"
        dict set cloned $name [list $loads $copies $slack]
        lassign [dict get $chain_of $name] chain clock
        set flops [dict get $chains $chain]
        if {$copy_links eq "nearest"} {
            foreach copy $copies {
                set flops [insert_nearest $flops $copy]
            }
        } else {
            set position [lsearch -exact $flops $name]
            set flops [linsert $flops $position+1 {*}$copies]
        }
        dict set chains $chain $flops
        foreach copy $copies {
            dict set chain_of $copy [list $chain $clock]
        }
    }
}
close $clone_list
if {$over ne {}} {
    error "registers still over $max_loads loads after [incr pass -1] passes"
}

# Chain balance
# The clk chains must stay within one flop of each other, so flops move from the
# end of the longest chain to the end of the shortest. No chain may end on the
# first stage of a synchronizer.
proc is_first_stage {name} {
    string match *sync_stage1_q* $name
}

set clock_chains {1 2 3 4 5 6 7}
while 1 {
    set longest [lindex $clock_chains 0]
    set shortest $longest
    foreach chain $clock_chains {
        set length [llength [dict get $chains $chain]]
        if {$length > [llength [dict get $chains $longest]]} {
            set longest $chain
        }
        if {$length < [llength [dict get $chains $shortest]]} {
            set shortest $chain
        }
    }
    set flops [dict get $chains $longest]
    if {[llength $flops] - [llength [dict get $chains $shortest]] <= 1} {
        break
    }
    set index [expr {[llength $flops] - 1}]
    while {[is_first_stage [lindex $flops $index]]
            || ($index == [llength $flops] - 1 && [is_first_stage [lindex $flops end-1]])} {
        incr index -1
    }
    set moved [lindex $flops $index]
    dict set chains $longest [lreplace $flops $index $index]
    dict lappend chains $shortest $moved
    dict set chain_of $moved [list $shortest clk]
}

# Scan stitching
# A scan input that already hangs behind buffers of the right flop stays as it is.
proc net_source {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_pass_through $inst] eq "buffer"} {
            return [net_source [[$inst findITerm A] getNet]]
        }
        return $inst
    }
    return NULL
}

proc stitch {term flop} {
    set net [$term getNet]
    if {$net ne "NULL" && [net_source $net] eq $flop} {
        return
    }
    rewire $term [output_net $flop]
}

dict for {chain flops} $chains {
    set previous ""
    foreach name $flops {
        set flop [$block findInst $name]
        if {$previous ne ""} {
            stitch [$flop findITerm SI] $previous
        }
        set previous $flop
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set sink $port
    foreach iterm [[$port getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^output[0-9]+$} [$inst getName]]} {
            set sink [$inst findITerm A]
        }
    }
    stitch $sink $previous
    puts "scan chain $chain: [llength $flops] flops"
}

set chain_file [open $clone_dir/chains.txt w]
puts $chain_file "chain\tposition\tflop\tclock"
dict for {chain flops} $chains {
    set position 0
    foreach name $flops {
        puts $chain_file "$chain\t$position\t$name\t[lindex [dict get $chain_of $name] 1]"
        incr position
    }
}
close $chain_file

# Legalization and repair
detailed_placement
estimate_parasitics -placement
repair_design
# Pin swaps rebuild logic cones and gate cloning adds gates, and either can put a register back over
# the limit, so both are kept out of this repair.
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning
detailed_placement
check_placement -verbose
optimize_mirroring

# Supply pins of the new cells
global_connect

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
set summary [open $clone_dir/slack.txt w]
puts $summary "clock\twns_before\ttns_before\twns_after\ttns_after"
foreach clock {clk hclk} {
    lassign [dict get $slack_before $clock] wns tns
    lassign [clock_slack $clock] wns_after tns_after
    puts $summary "$clock\t$wns\t$tns\t$wns_after\t$tns_after"
    puts "$clock: WNS $wns -> $wns_after ps, TNS $tns -> $tns_after ps"
}
close $summary

# Loads and slack of each copied register, the worst over the original and its copies
set copy_report [open $clone_dir/clone_slack.tsv w]
puts $copy_report "register\tloads_before\tcopies\tloads_after\tslack_before_ps\tslack_after_ps"
dict for {name record} $cloned {
    lassign $record loads copies slack_before
    set loads_after 0
    set slack_after ""
    foreach member [concat [list $name] $copies] {
        set cells {}
        set count [llength [tree_leaves [output_net [$block findInst $member]] 0 cells]]
        set loads_after [expr {max($loads_after, $count)}]
        set slack [get_property [get_pins $member/QN] slack_max]
        if {$slack_after eq "" || $slack < $slack_after} {
            set slack_after $slack
        }
    }
    puts $copy_report [format "%s\t%d\t%d\t%d\t%.1f\t%.1f" $name $loads [llength $copies] \
        $loads_after $slack_before $slack_after]
}
close $copy_report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end \
    > $clone_dir/endpoints.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} \
    > $clone_dir/worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $clone_dir/electrical.rpt

save_stage clone
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $clone_dir/belluno_cfr.v
