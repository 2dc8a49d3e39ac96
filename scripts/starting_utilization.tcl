source flow/common.tcl
read_db $build/placed.odb
source [file dirname [info script]]/start_area.tcl

# STARTING UTILIZATION
# The core and the start are measured as the floorplan check measures them. One point
# over the specification's figure is allowed for rounding.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core xMax] / double($dbu) - [$core xMin] / double($dbu)}]
set core_height [expr {[$core yMax] / double($dbu) - [$core yMin] / double($dbu)}]
set start [expr {100.0 * [start_area $build/scan.def] / ($core_width * $core_height)}]
set target [expr {100.0 * $start_utilization}]

if {$start > $target + 1.0} {
    puts [format "CHECK FAIL starting utilization %.1f%% on the %.3f x %.3f um core, over %.0f%% and one point" $start $core_width $core_height $target]
    puts "CHECK FAILED with 1 fault"
    exit 1
}
puts [format "CHECK PASS starting utilization %.1f%% on the %.3f x %.3f um core, within %.0f%% and one point" $start $core_width $core_height $target]
puts "CHECK PASSED"
