# Libraries, parasitics and helpers shared by the layout stages

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set vt_flavors $::env(VT_FLAVORS)

proc read_libraries {} {
    global lib_dir vt_flavors
    foreach vt $vt_flavors {
        set tag [string map {L LVT SL SLVT R RVT} $vt]
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${tag}_SS_nldm_*.lib*] 0]
        }
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
    }
    read_liberty $lib_dir/fakeregfile_128x64.lib
}

proc read_physical_libraries {} {
    global platform vt_flavors
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavors {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_128x64.lef
}

proc set_parasitics {} {
    global platform
    source $platform/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops the drop analysis.
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

proc read_design_db {path} {
    read_db $path
    read_libraries
    read_sdc $::env(SDC_FILE)
    set_parasitics
}

proc save_stage {name} {
    set dir $::env(BUILD_DIR)/$name
    file mkdir $dir
    write_db $dir/belluno_cfr.odb
    write_def $dir/belluno_cfr.def
}

# Repair cells
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
