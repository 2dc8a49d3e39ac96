set stage_corners {SS}
source [file dirname [info script]]/common.tcl
read_db $build/route.odb

# SLEW WITHIN THE GUARD
# The sign-off modes hold scan_en and test_mode constant, so repair after the tree never sees
# the slew of their nets, and buffers that placement added on them can end a few ps over
# the limit on the routed wires. With the flow's constraints, where scan_en switches, the
# driver of every pin within the guard of the limit moves to the SLVT flavor of the same
# cell, which keeps its footprint and wires.
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set_max_transition [expr {$slew_limit - $eco_slew_guard}] [current_design]
with_output_to_variable text [list report_check_types -max_slew -violators -no_line_splits]
set swaps {}
foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq {}} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [get_name [get_cells -of_objects $driver]]
        set master [get_property [get_lib_cells -of_objects [get_cells $inst]] name]
        if {![regexp {^(\S+)_ASAP7_75t_(R|L)$} $master -> base]} continue
        if {[regexp {^(DFF|SDF|ICG|DLL|DHL)} $base]} continue
        if {[[[ord::get_db_block] findInst $inst] isDoNotTouch]} continue
        dict set swaps $inst ${base}_ASAP7_75t_SL
    }
}
puts "ECO [dict size $swaps] drivers of pins within $eco_slew_guard ps of the slew limit"

set listing [open $build/eco_swaps.txt a]
dict for {inst master} $swaps {
    puts $listing "$inst $master"
}
close $listing
