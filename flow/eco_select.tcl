set stage_corners {SS FF}
source [file dirname [info script]]/common.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_scenes
set_dont_use $dont_use_cells
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes

# PATHS WITHIN THE GUARD
# The router's timer and the sign-off's differ by a few ps on the same wires, so every
# late path of mode w at SS that is within the guard gets its logic cells moved to the
# SLVT flavor. The footprint is the same in every flavor, so no wire moves. Hold and
# delay buffers keep their flavor, since they are there for hold, and so do the clock
# mux cells, whose flavors set the duty cycle.
with_output_to_variable text [list report_checks -scenes w_SS -path_delay max -format full \
    -group_path_count 2000 -endpoint_path_count 1 -slack_max $eco_guard]
set swaps {}
foreach line [split $text \n] {
    if {![regexp {\s[\^v]\s+(\S+)/[A-Z0-9]+ \((\S+)_ASAP7_75t_(R|L)\)$} $line -> inst base flavor]} continue
    if {[regexp {^(hold|clock_out_delay|tree_delay)} $inst] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} $base]} continue
    if {[[[ord::get_db_block] findInst $inst] isDoNotTouch]} continue
    dict set swaps $inst ${base}_ASAP7_75t_SL
}
puts "ECO [dict size $swaps] cells on paths within $eco_guard ps"

# CHECK IN THIS SESSION
set block [ord::get_db_block]
set db [ord::get_db]
dict for {inst master} $swaps {
    [$block findInst $inst] swapMaster [$db findMaster $master]
}
report_scenes

set listing [open $build/eco_swaps.txt w]
dict for {inst master} $swaps {
    puts $listing "$inst $master"
}
close $listing
