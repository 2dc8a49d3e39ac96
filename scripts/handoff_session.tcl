source flow/settings.tcl
set_thread_count $::env(THREADS)
set corner $::env(HANDOFF_CORNER)
if {$corner ni {SS TT FF}} { error "corner $corner is not one of SS TT FF" }

# CORNER LIBRARIES
# The fast corner holds two releases of the RVT SIMPLE group, and the older one is
# taken, as in the flow. The macros have a typical view only.
set lib_dir $platform/lib/NLDM
foreach vt $vt_flavors {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]] 0]
    }
}
foreach macro $macro_cells {
    read_liberty $lib_dir/$macro.lib
}

# ROUTED BLOCK
proc read_block {} {
    foreach name {HANDOFF_DATABASE HANDOFF_SPEF} {
        if {![file exists $::env($name)]} { error "missing $name $::env($name)" }
    }
    read_db $::env(HANDOFF_DATABASE)
    read_spef $::env(HANDOFF_SPEF)
}

# The project's constraints place the port budgets on the built tree, as sign-off
# reads them. A stand-alone file is read as it is, so that it must carry its own
# propagated clocks.
proc read_constraints {sdc standalone} {
    if {![file exists $sdc]} { error "missing constraints $sdc" }
    if {$standalone} {
        read_sdc $sdc
        return
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}
