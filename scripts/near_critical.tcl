# Count of cells on near-critical setup paths at SS, with their threshold-voltage flavour
#
# A cell counts as near-critical when the worst setup slack through its output
# is below NEAR_PS. On release 1.0's layout at 889 ps, NEAR_PS = 56 finds the
# cells on paths that would miss 833 ps if nothing else changed, which sizes
# the speed grade's SLVT plan. The report is written to NEAR_REPORT.

source $::env(FLOW_DIR)/common.tcl
set near_ps $::env(NEAR_PS)

read_db $::env(NEAR_DB)
read_libraries
set_parasitics
set_propagated_clock [all_clocks]
read_spef $::env(NEAR_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set cells 0
set near 0
set near_slvt 0
set slvt 0
set unread 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    set flavour_slvt [string match *_SL [$master getName]]
    incr slvt $flavour_slvt
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
            incr unread
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack eq ""} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst ne "" && $worst < $near_ps} {
        incr near
        incr near_slvt $flavour_slvt
    }
}
if {$unread} {
    error "$unread output pins could not be found by the timer"
}
set report [open $::env(NEAR_REPORT) w]
puts $report "database\t$::env(NEAR_DB)"
puts $report "constraints\t$::env(SDC_FILE)"
puts $report "threshold_ps\t$near_ps"
puts $report "cells\t$cells"
puts $report "slvt_cells\t$slvt"
puts $report "near_critical_cells\t$near"
puts $report "near_critical_slvt_cells\t$near_slvt"
close $report
puts "near-critical: $near of $cells cells below $near_ps ps ($near_slvt of them SLVT), SLVT in all $slvt"
