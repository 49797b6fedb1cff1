# Worst setup path into each clipper and filter stage, written as a reStructuredText table

source $::env(FLOW_DIR)/common.tcl
set database $::env(STAGE_DB)
set spef [expr {[info exists ::env(STAGE_SPEF)] ? $::env(STAGE_SPEF) : ""}]

# Timing at SS
# A routed database comes with its extracted SPEF and a built tree. The SDC is read again
# once the clocks propagate, so that the port budgets count from the tree.
read_db $database
read_libraries
set_parasitics
read_sdc $::env(SDC_FILE)
if {$spef ne ""} {
    set_propagated_clock [all_clocks]
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    set wires "extracted wires ([file tail $spef]) and propagated clocks"
} else {
    estimate_parasitics -placement
    set wires "wires estimated from placement and ideal clocks"
}

# Stages
set stages {
    {"Clipper 1, fold" u_clipper.s01_*}
    {"Clipper 2, vectoring" u_clipper.s02_*}
    {"Clipper 3, vectoring" u_clipper.s03_*}
    {"Clipper 4, vectoring" u_clipper.s04_*}
    {"Clipper 5, vectoring" u_clipper.s05_*}
    {"Clipper 6, vectoring" u_clipper.s06_*}
    {"Clipper 7, vectoring" u_clipper.s07_*}
    {"Clipper 8, vectoring" u_clipper.s08_*}
    {"Clipper 9, vectoring" u_clipper.s09_*}
    {"Clipper 10, compare and excess" u_clipper.s10_*}
    {"Clipper 11, rotation" u_clipper.s11_*}
    {"Clipper 12, rotation" u_clipper.s12_*}
    {"Clipper 13, rotation" u_clipper.s13_*}
    {"Clipper 14, rotation" u_clipper.s14_*}
    {"Clipper 15, rotation" u_clipper.s15_*}
    {"Clipper 16, rotation" u_clipper.s16_*}
    {"Clipper 17, rotation" u_clipper.s17_*}
    {"Clipper 18, rotation" u_clipper.s18_*}
    {"Clipper 19, gain products" u_clipper.s19_*}
    {"Clipper 20, rounding and unfold" u_clipper.s20_*}
    {"Pre-add" u_tap_line.bcast_preadd_*}
    {"Coefficient register" u_bank*.bcast_coef_q*}
    {"Multiply" u_bank*.mac*.mult_*}
    {"Accumulate" u_bank*.acc_*}
    {"MAC sum" u_bank*.sum_*}
    {"Filter output" u_bank*.out_*}
    {"Subtractor 1, carrier sum" u_subtract.sub1_*}
    {"Subtractor 2, rounding" u_subtract.sub2_*}
    {"Subtractor 3, subtraction and saturation" u_subtract.sub3_*}
}

proc worst_path {pattern} {
    set count 0
    set pins {}
    foreach cell [get_cells -quiet $pattern] {
        if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
            continue
        }
        incr count
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin name] eq "D"} {
                lappend pins $pin
            }
        }
    }
    if {$pins eq {}} {
        error "no registers match $pattern"
    }

    # Data pins alone, since the scan inputs are timed too
    set worst ""
    foreach path [find_timing_paths -to $pins -path_delay max -group_path_count 1 \
            -endpoint_path_count 1 -sort_by_slack] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        error "no timed path ends at $pattern"
    }
    return [list $count $worst]
}

proc pin_name {pin} {
    string map {\\ ""} [get_full_name $pin]
}

# Table
set rows {}
foreach stage $stages {
    lassign $stage title pattern
    set row [list $title]
    set worst ""
    set count 0
    foreach iteration {1 2} {
        lassign [worst_path u_iter$iteration.$pattern] registers path
        incr count $registers
        lappend row [format %.1f [get_property $path slack]]
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    set row [linsert $row 1 $count]
    lappend row [pin_name [get_property $worst startpoint]] [pin_name [get_property $worst endpoint]]
    lappend rows $row
    puts [join $row "  "]
}

set out [open $::env(STAGE_TABLE) w]
puts $out ".. list-table:: Worst setup slack into each pipeline stage at SS, in ps, on $database\
    with $wires"
puts $out "   :header-rows: 1"
puts $out ""
puts $out "   * - Stage"
foreach heading {Registers "Iteration 1" "Iteration 2" "Worst path from" "To"} {
    puts $out "     - $heading"
}
foreach row $rows {
    puts $out "   * - [lindex $row 0]"
    foreach value [lrange $row 1 3] {
        puts $out "     - $value"
    }
    foreach pin [lrange $row 4 5] {
        puts $out "     - ``$pin``"
    }
}
close $out
