# SETTINGS
source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

# LIBRARIES
set lib_dir $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_cells {
    read_lef $platform/lef/$macro.lef
}
foreach vt $vt_flavors {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz] 0]
    }
}
foreach macro $macro_cells {
    read_liberty $lib_dir/$macro.lib
}

# Saved stages are read back with their constraints and wire values.
proc read_stage {name} {
    global build
    read_db $build/$name.odb
    read_sdc constraints/flow.sdc
    source $::platform/setRC.tcl
}

proc write_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}
