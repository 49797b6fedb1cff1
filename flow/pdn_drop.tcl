# Static drop of the placed design at the typical corner

source $::env(FLOW_DIR)/common.tcl
read_db $::env(BUILD_DIR)/place/belluno_cfr.odb

# Typical libraries
foreach vt $vt_flavors {
    set tag [string map {L LVT SL SLVT R RVT} $vt]
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${tag}_TT_nldm_*.lib*] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_sdc $::env(SDC_FILE)

# Parasitics
# M8 and M9 take 0.40 ohm per square like M7, the figure the sign-off drop
# analysis uses, which is higher than the flow's own estimate for them.
set_parasitics
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1e-10
estimate_parasitics -placement

# Power
# Without a workload trace every net and input toggles ACTIVITY times per
# clock cycle. The default of 0.35 loads the grid with about 60 mW.
set activity [expr {[info exists ::env(ACTIVITY)] ? $::env(ACTIVITY) : 0.35}]
set_power_activity -input -activity $activity
set_power_activity -global -activity $activity
report_power
report_power -instances [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"]

# Clock gates
# Before the clock tree is built each gate drives its whole gated clock net,
# which makes it the hottest cell on its rail. GATE_POWER (watts) caps every
# gate at a figure for one that drives only the first buffers of a tree.
if {[info exists ::env(GATE_POWER)]} {
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        if {[lindex [sta::instance_power $gate [sta::cmd_scene]] 3] > $::env(GATE_POWER)} {
            set_pdnsim_inst_power -inst [get_full_name $gate] -power $::env(GATE_POWER)
        }
    }
}

# Drop
set drop_dir $::env(BUILD_DIR)/pdn_drop
file mkdir $drop_dir
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set block [ord::get_db_block]

proc write_sources {net level pitch} {
    global drop_dir block
    set file [open $drop_dir/$net.sources w]
    foreach port [[$block findNet $net] getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
                set width [expr {([$box xMax] - [$box xMin]) / 1000.0}]
                set bottom [expr {[$box yMin] / 1000.0 + $width / 2}]
                set length [expr {[$box yMax] / 1000.0 - $width / 2 - $bottom}]
                set steps [expr {int(ceil($length / $pitch))}]
                for {set step 0} {$step <= $steps} {incr step} {
                    puts $file [format "%.3f, %.3f, %.3f, %g" \
                        $x [expr {$bottom + $length * $step / $steps}] $width $level]
                }
            }
        }
    }
    close $file
    return $drop_dir/$net.sources
}

proc report_drop {net level} {
    global drop_dir supply
    set drops {}
    set file [open $drop_dir/$net.voltage.csv r]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] name - - x y volts
        if {$volts eq ""} continue
        lappend drops [list [expr {abs($volts - $level) * 1e3}] $name $x $y]
    }
    close $file
    set drops [lsort -real -decreasing -index 0 $drops]
    lassign [lindex $drops 0] worst name x y
    set sram [lsearch -inline -regexp $drops {u_macro}]
    set percentile [lindex $drops [expr {[llength $drops] / 100}] 0]
    puts [format "drop %s: worst %.1f mV (%.2f %%) at %s (%s, %s)" \
        $net $worst [expr {$worst / $supply / 10}] $name $x $y]
    puts [format "drop %s: worst SRAM %.1f mV at %s" $net [lindex $sram 0] [lindex $sram 1]]
    puts [format "drop %s: 99th percentile %.1f mV of %d pins" $net $percentile [llength $drops]]
}

# Each net is fed over its M9 pins along their full length, as in sign-off.
# FEED_PITCH (um) instead feeds each M9 strap at points no further apart than
# that, ends included, for a parent grid that reaches the straps less often.
foreach {net level} [list VDD $supply VSS 0.0] {
    set feed {}
    if {[info exists ::env(FEED_PITCH)]} {
        set feed [list -vsrc [write_sources $net $level $::env(FEED_PITCH)]]
    }
    analyze_power_grid -net $net -voltage_file $drop_dir/$net.voltage.csv {*}$feed
    report_drop $net $level
}
