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

# Stages up to placement time the slow corner alone. Later stages also read the fast
# corner and time every mode at both (read_scenes).
if {![info exists stage_corners]} { set stage_corners {SS} }
foreach corner $stage_corners {
    set corner_libs($corner) {}
    foreach vt $vt_flavors {
        foreach {group release} $library_releases {
            set file [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}.lib*]
            read_liberty $file
            lappend corner_libs($corner) $file
        }
    }
}
foreach macro $macro_cells {
    read_liberty $lib_dir/$macro.lib
}

# Modes w, n and shift, each timed at SS and FF. The macros have a typical view only,
# which serves both corners.
proc read_scenes {} {
    global corner_libs lib_dir macro_cells stage_corners
    set macro_libs [lmap macro $macro_cells { string cat $lib_dir/ $macro .lib }]
    foreach mode {w n shift} {
        read_sdc -mode $mode constraints/$mode.sdc
        set_mode $mode
        if {[info exists ::clock_tree_built]} { set_propagated_clock [all_clocks] }
    }
    foreach mode {w n shift} {
        foreach corner $stage_corners {
            define_scene ${mode}_$corner -mode $mode -liberty [concat $corner_libs($corner) $macro_libs]
        }
    }
}

# Worst slack of one scene, from the end of every path group.
proc scene_slack {scene side} {
    with_output_to_variable text [list report_checks -scenes $scene -path_delay $side -format end -group_path_count 1]
    set worst ""
    foreach {match slack} [regexp -all -inline {\s(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text] {
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc report_scenes {} {
    foreach scene {w_SS n_SS shift_SS w_FF n_FF shift_FF} {
        puts "SCENE $scene setup [scene_slack $scene max] hold [scene_slack $scene min]"
    }
}

# Ends that hold repair leaves behind (RSZ-0064) get a delay buffer in front of the
# pin, round by round, in every scene until none misses.
proc pad_hold_ends {cell rounds} {
    for {set round 0} {$round < $rounds} {incr round} {
        set ends {}
        foreach scene {w_SS n_SS shift_SS w_FF n_FF shift_FF} {
            with_output_to_variable text [list report_checks -scenes $scene -path_delay min \
                -format end -group_path_count 1000 -slack_max 0]
            foreach {match pin} [regexp -all -line -inline {^(\S+) \(\S+\)\s+\S+\s+\S+\s+-[0-9.]+ \(VIOLATED\)} $text] {
                lappend ends $pin
            }
        }
        set ends [lsort -unique $ends]
        puts "HOLD round $round: [llength $ends] ends padded"
        if {![llength $ends]} return
        foreach pin $ends {
            insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name hold_pad -net_name hold_pad
        }
        detailed_placement
        estimate_parasitics -placement
    }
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
