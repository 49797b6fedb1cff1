# Clock trees, SRAM read clocks and timing repair behind the tree

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(CTS_INPUT)
read_corner_libraries
read_sdc $::env(SDC_FILE)
set_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells
set_dont_touch [get_cells *sync_stage*]
set cts_dir $::env(BUILD_DIR)/cts
file mkdir $cts_dir

# Reset port buffer
# Port buffering skips rst_n because it reaches the reset synchronizer's
# flops, which are dont_touch, and sign-off wants a buffer at every port.
if {[llength [get_pins -of_objects [get_nets rst_n] -filter "direction == input"]] > 1} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -net rst_n -buffer_name rst_n_port
}

# Clock wires are estimated at the resistance of M5, on which the tree is
# routed, in place of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# SRAM read clocks off the tree
# Left on, the tree builder gives the four SRAMs a tree of their own that is
# clocked far ahead of the flops, and hold repair pays for it. The write
# clocks stay with the builder, because the hclk registers all sit at the
# west edge and an early write clock only helps hold into the SRAMs.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set iterm [$inst findITerm rclk]
    lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
}

# Tree
# Skew is bounded because registers on port paths must stay close to the mean
# arrival, which the builder would otherwise spend on data paths.
clock_tree_synthesis \
    -buf_list {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -root_buf BUFx12_ASAP7_75t_SL \
    -max_skew 25 \
    -max_slew 55

# SRAM read clocks onto the tree
# Each SRAM gets a buffer of its own next to its clock pin, fed from the net
# above the nearest register leaf, so that it sits at the same depth as the
# registers. Hung straight on a leaf, the long wire broke the clock slew limit
# for every register on that leaf.
proc is_register {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc tree_leaves {net} {
    set leaves {}
    set has_register 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_register $inst]} {
            set has_register 1
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend leaves {*}[tree_leaves [$out getNet]]
                }
            }
        }
    }
    if {$has_register} {
        lappend leaves $net
    }
    return $leaves
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set microns [$block getDbUnitsPerMicron]
foreach entry $sram_clock_pins {
    lassign $entry iterm root_name
    lassign [pin_center $iterm] x y
    set best ""
    set best_distance inf
    foreach leaf [tree_leaves [$block findNet $root_name]] {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [pin_center $driver] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of the $root_name tree for [[$iterm getInst] getName]"
    }

    set leaf_buffer [[$best getFirstOutput] getInst]
    set parent ""
    foreach input [$leaf_buffer getITerms] {
        if {[$input isInputSignal]} {
            set parent [$input getNet]
        }
    }
    $iterm connect $parent
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins $pin_name] \
        -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
        -buffer_name sram_clkbuf -net_name sram_clknet
    puts "$pin_name under [$parent getName], beside [$best getName]"
}

# Port budgets from the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair
# Hold is padded by 15 ps because the fakeregfile inputs need about 50 ps of
# hold at every corner and extraction moves the fast corner by a few ps.
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_corner_timing $cts_dir cts

save_stage cts
