source [file dirname [info script]]/common.tcl
read_db $build/route.odb

# VT SWAPS
set block [ord::get_db_block]
set db [ord::get_db]
set listing [open $build/eco_swaps.txt]
set count 0
while {[gets $listing line] >= 0} {
    lassign $line inst master
    [$block findInst $inst] swapMaster [$db findMaster $master]
    incr count
}
close $listing
puts "ECO $count cells moved to the SLVT flavor"
write_db $build/eco.odb
