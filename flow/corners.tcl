# Corners and shared steps from the clock tree on

set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

proc read_corner_libraries {{corners {ss ff}}} {
    global lib_dir vt_flavors
    define_corners {*}$corners
    foreach corner $corners {
        set process [string toupper $corner]
        foreach vt $vt_flavors {
            set tag [string map {L LVT SL SLVT R RVT} $vt]
            foreach group {AO INVBUF OA SIMPLE} {
                read_liberty -corner $corner \
                    [lindex [glob $lib_dir/asap7sc7p5t_${group}_${tag}_${process}_nldm_*.lib*] 0]
            }
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${tag}_${process}_nldm_220123.lib
        }
        # The SRAM has a typical view only, and the SDC derates it.
        read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
    }
}

# The SDC is read twice: once for the clocks, and again, with parasitics in
# place, so that the port budgets count from the tree's mean arrival.
proc read_clocked_db {path parasitics {corners {ss ff}} {sdc ""}} {
    if {$sdc eq ""} {
        set sdc $::env(SDC_FILE)
    }
    read_db $path
    read_corner_libraries $corners
    set_parasitics
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    {*}$parasitics
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

proc extract_routed {args} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$args
}

proc report_corner_timing {dir tag} {
    puts "setup at ss, by clock"
    report_checks -path_delay max -scenes ss -format slack_only
    puts "hold at ff, by clock"
    report_checks -path_delay min -scenes ff -format slack_only
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
    report_checks -path_delay max -scenes ss -group_path_count 5 -sort_by_slack \
        -fields {fanout cap slew} > $dir/${tag}_setup_ss.rpt
    report_checks -path_delay min -scenes ff -group_path_count 5 -sort_by_slack \
        -fields {fanout cap slew} > $dir/${tag}_hold_ff.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${tag}_electrical.rpt
    report_clock_skew > $dir/${tag}_skew.rpt
    report_design_area
}
