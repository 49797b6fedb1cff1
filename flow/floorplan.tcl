# Floorplan: outline, rows, tracks, SRAMs, taps and pins

source $::env(FLOW_DIR)/common.tcl
read_physical_libraries
read_libraries
read_verilog $::env(NETLIST)
link_design belluno_cfr
read_sdc $::env(SDC_FILE)

# Outline
set floorplan_dir $::env(BUILD_DIR)/floorplan
source $floorplan_dir/outline.tcl
initialize_floorplan -die_area $die_box -core_area $core_box -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# SRAMs
# Each SRAM is mirrored so that its pin edge, on the west of the LEF view,
# faces east into its MAC array.
lassign $core_box core_llx core_lly core_urx core_ury
set halo 2.0
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend srams $inst
    }
}
if {[llength $srams] != 4} {
    error "expected 4 SRAMs, found [llength $srams]"
}
foreach inst $srams {
    set name [$inst getName]
    if {![regexp {u_iter([12])[./]u_bank([01])[./]} $name -> iteration carrier]} {
        error "SRAM $name belongs to no iteration and carrier"
    }
    set master [$inst getMaster]
    set height [expr {[$master getHeight] / double([$block getDbUnitsPerMicron])}]
    set width [expr {[$master getWidth] / double([$block getDbUnitsPerMicron])}]
    set west [expr {$iteration == 1 ? $core_llx : $core_mid_x}]
    set x [expr {round(($west + $clipper_column) / 0.054) * 0.054}]
    # The SRAM's pins lie on M4 tracks when its origin is a whole number of track pitches
    # (0.048 um), so the north SRAM stands up to one pitch below the core edge.
    set y [expr {$carrier == 0 ? floor(($core_ury - $height) / 0.048 + 1e-6) * 0.048 : $core_lly}]
    place_macro -macro_name $name -location [list $x $y] -orientation MY -exact
    $inst setPlacementStatus FIRM
    create_blockage -inst $name -region [list \
        [expr {max($core_llx, $x - $halo)}] [expr {max($core_lly, $y - $halo)}] \
        [expr {min($core_urx, $x + $width + $halo)}] [expr {min($core_ury, $y + $height + $halo)}]]
    puts "SRAM $name at $x $y MY"
}

# Taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# Pins
source $floorplan_dir/pins.tcl

save_stage floorplan
