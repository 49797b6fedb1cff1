# Worst paths through the patched nets of a patch list (release 1.4's, or the
# grade's load repair), one corner a session

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set corner $::env(PATH_CORNER)
read_clocked_db $::env(BUILD_DIR)/final/belluno_cfr.odb \
    [list read_spef $::env(BUILD_DIR)/final/belluno_cfr.spef] [list $corner]

# Nets of the patch list that exist in this layout
set nets {}
set patch_file [open $::env(MREV_PATCH)]
foreach line [split [read $patch_file] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
        continue
    }
    foreach name [lrange [split $line "\t"] 2 3] {
        if {$name ne "-" && ![string match "spare_c*_low" $name] && [lsearch $nets $name] < 0} {
            lappend nets $name
        }
    }
}
close $patch_file

# Setup and hold through each net
foreach delay {max min} {
    puts "worst $delay path through each patched net, [string toupper $corner]"
    foreach name [lsort $nets] {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            puts "$name: not in this layout"
            continue
        }
        set path [find_timing_paths -path_delay $delay -through $net]
        if {$path eq ""} {
            puts "$name: no timed path"
            continue
        }
        puts [format "%-22s %10.1f  %s" $name [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
}

# The endpoints of release 1.4's patch, also on the layout before the fix.
# PATH_NETS_ONLY leaves them out for another patch list.
if {![info exists ::env(PATH_NETS_ONLY)]} {
    foreach delay {max min} {
        puts "worst $delay paths to the patched endpoints, [string toupper $corner]"
        report_checks -path_delay $delay \
            -to [list [get_pins {u_ahb_regs.error_first_q$_SDFF_PP0_/D}] [get_ports {hrdata[8]}]] \
            -group_path_count 2 -endpoint_path_count 1 -format end -digits 1
    }
}
