# Timer side of the hand-off view read-back

set out [open $::env(READ_BACK_OUT) w]

proc emit {args} {
    puts $::out [join $args \t]
}

proc microns {value} {
    return [format %.4f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

proc box_microns {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}]
}

proc layer_name {box} {
    set layer [$box getTechLayer]
    return [expr {$layer eq "NULL" ? "-" : [$layer getName]}]
}

switch $::env(READ_BACK) {
    abstract {
        set top $::env(VIEW_TOP)
        read_lef $::env(TECH_LEF)
        read_lef $::env(VIEW_LEF)
        set master [[ord::get_db] findMaster $top]
        if {$master eq "NULL"} {
            error "$::env(VIEW_LEF) has no macro $top"
        }

        # Outline, pins and obstructions as the reader took them
        emit block $top [microns [$master getWidth]] [microns [$master getHeight]]
        foreach mterm [$master getMTerms] {
            emit pin [$mterm getName] [$mterm getIoType] [$mterm getSigType]
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    emit shape [$mterm getName] [layer_name $box] {*}[box_microns $box]
                }
            }
        }
        foreach box [$master getObstructions] {
            emit obstruction [layer_name $box] {*}[box_microns $box]
        }

        # Both timing models, one corner each
        set corners $::env(VIEW_CORNERS)
        define_corners {*}$corners
        foreach corner $corners {
            set known [get_libs -quiet *]
            read_liberty -corner $corner $::env(VIEW_LIB_$corner)
            set cell {}
            foreach library [get_libs -quiet *] {
                if {$library ni $known} {
                    set cell [get_lib_cells -quiet [get_name $library]/$top]
                }
            }
            if {$cell eq ""} {
                error "$::env(VIEW_LIB_$corner) has no cell $top"
            }
            foreach pin [get_lib_pins -of_objects $cell] {
                if {![$pin is_bus]} {
                    emit libpin $corner [get_name $pin] [get_property $pin direction]
                }
            }
        }

        # A top with the block on every signal pin
        set buses [dict create]
        set ports {}
        set declarations {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set direction [string tolower [$mterm getIoType]]
            if {[regexp {^(\w+)\[(\d+)\]$} [$mterm getName] -> base index]} {
                dict lappend buses $base $index
                set bus_direction($base) $direction
            } else {
                lappend ports [$mterm getName]
                lappend declarations "  $direction [$mterm getName];"
            }
        }
        dict for {base indices} $buses {
            lappend ports $base
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
            lappend declarations "  $bus_direction($base) $range $base;"
        }
        set wrapper $::env(READ_BACK_WORK)/view_readback.v
        set file [open $wrapper w]
        puts $file "module view_readback ([join $ports {, }]);"
        puts $file [join $declarations \n]
        puts $file "  $top u_block ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
        puts $file "endmodule"
        close $file
        read_verilog $wrapper
        link_design view_readback

        # Arcs at one slew and load
        set clock $::env(VIEW_CLOCK)
        create_clock -name $clock -period 1000 [get_ports $clock]
        set_clock_transition $::env(VIEW_SLEW) [get_clocks $clock]
        set_input_transition $::env(VIEW_SLEW) [all_inputs]
        set_load $::env(VIEW_LOAD) [all_outputs]
        sta::find_delays
        set scenes [sta::scenes]
        foreach to [list $::env(VIEW_SETUP_PIN) $::env(VIEW_OUTPUT_PIN)] {
            foreach edge [get_timing_edges -from [get_pins u_block/$clock] -to [get_pins u_block/$to]] {
                foreach arc [$edge timing_arcs] {
                    foreach scene $scenes {min max} [$edge arc_delays $arc] {
                        emit arc [$edge role] $clock $to [$arc from_edge] [$arc to_edge] $scene $min $max
                    }
                }
            }
        }
    }
    netlist {
        source $::env(FLOW_DIR)/common.tcl
        read_physical_libraries
        set corners $::env(VIEW_CORNERS)
        foreach corner $corners {
            set process [string toupper $corner]
            set files($corner) {}
            foreach vt $vt_flavors {
                set tag [string map {L LVT SL SLVT R RVT} $vt]
                foreach group {AO INVBUF OA SIMPLE} {
                    lappend files($corner) \
                        [lindex [glob $lib_dir/asap7sc7p5t_${group}_${tag}_${process}_nldm_*.lib*] 0]
                }
                lappend files($corner) $lib_dir/asap7sc7p5t_SEQ_${tag}_${process}_nldm_220123.lib
            }
            # The SRAM has one view for every corner.
            lappend files($corner) $lib_dir/fakeregfile_128x64.lib
            foreach file $files($corner) {
                if {$file ni [array names read]} {
                    read_liberty $file
                    set read($file) 1
                }
            }
        }
        read_verilog $::env(VIEW_NETLIST)
        link_design $::env(VIEW_TOP)

        # Ports and cells as linked
        foreach port [get_ports *] {
            emit port [get_full_name $port] [get_property $port direction]
        }
        set masters [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            dict incr masters [[$inst getMaster] getName]
        }
        dict for {name count} $masters {
            emit master $name $count
        }

        # Every mode at every corner, each corner with its own parasitics
        foreach corner $corners {
            read_spef -name parasitics_$corner $::env(VIEW_SPEF_$corner)
        }
        # Every SDC is read before the first scene, or a later one lands in
        # the first scene's mode.
        foreach mode $::env(VIEW_MODES) {
            read_sdc -mode $mode $::env(VIEW_SDC_$mode)
        }
        foreach mode $::env(VIEW_MODES) {
            foreach corner $corners {
                define_scene ${corner}_$mode -mode $mode -liberty $files($corner) \
                    -spef parasitics_$corner
            }
        }
        # A set_load read with an SDC before its scene exists does not reach
        # the scene, which left every output with its wire alone, so the
        # SDCs' load is set again.
        set_load $::env(VIEW_LOAD) [all_outputs]
        foreach mode $::env(VIEW_MODES) {
            foreach corner $corners {
                set scene ${corner}_$mode
                emit slack $mode $corner [sta::worst_slack -max -scene $scene] \
                    [sta::worst_slack -min -scene $scene]
            }
        }
    }
    default {
        error "unknown read-back $::env(READ_BACK)"
    }
}

emit end
close $out
