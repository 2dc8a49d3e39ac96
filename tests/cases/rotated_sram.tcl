# The first SRAM found is turned by 90 degrees, and one deframer pin moves to the east edge.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
    }
}
place_pin -pin_name {dfr_data[60]} -layer M4 -location [list [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}] 100.0] -force_to_die_boundary
