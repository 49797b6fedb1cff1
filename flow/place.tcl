# Scan stitching, repair and detailed placement

source $::env(FLOW_DIR)/common.tcl
read_design_db $::env(BUILD_DIR)/global_place/belluno_cfr.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_cells
set place_dir $::env(BUILD_DIR)/place
file mkdir $place_dir

# Scan stitching
set block [ord::get_db_block]
set chains [dict create]
set chain_file [open $::env(CHAINS) r]
gets $chain_file
while {[gets $chain_file line] >= 0} {
    lassign [split $line \t] chain position flop
    dict lappend chains $chain $flop
}
close $chain_file

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# SDFH has only QN, so the data shifted through a chain is inverted at every
# flop, and a shift test must expect that.
dict for {chain flops} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach name $flops {
        set flop [$block findInst $name]
        if {$flop eq "NULL"} {
            error "chain $chain names $name, which is not in the design"
        }
        set scan_in [$flop findITerm SI]
        $scan_in disconnect
        $scan_in connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    # The RTL ties scan_out low, and the tie cell goes once the chain drives it.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    if {$tie_net ne "NULL"} {
        $port disconnect
        if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    $port connect $previous
    puts "scan chain $chain: [llength $flops] flops"
}

# Synchronizers
# Repair must neither copy nor resize a synchronizer's flops.
set_dont_touch [get_cells *sync_stage*]

# Port buffers
buffer_ports

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
optimize_mirroring

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end \
    > $place_dir/endpoints.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} \
    > $place_dir/worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $place_dir/electrical.rpt

save_stage place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $place_dir/belluno_cfr.v
