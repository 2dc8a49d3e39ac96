# Cell area at the start of placement, from the components of the DEF that scan insertion
# writes. A section that is missing, cut short or names an unknown master stops the run.
proc start_area {def_file} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    set declared {}
    set counted 0
    set ended 0
    set def [open $def_file]
    while {[gets $def line] >= 0} {
        if {[regexp {^COMPONENTS ([0-9]+) ;} $line -> declared]} {
            continue
        } elseif {[regexp {^END COMPONENTS} $line]} {
            set ended 1
            break
        } elseif {$declared ne {} && [regexp {^\s*- \S+ (\S+)} $line -> name]} {
            set master [[ord::get_db] findMaster $name]
            if {$master eq "NULL"} { error "$def_file: no master $name in the libraries read" }
            set area [expr {$area + ([$master getWidth] / double($dbu)) * ([$master getHeight] / double($dbu))}]
            incr counted
        }
    }
    close $def
    if {$declared eq {} || !$ended || $counted != $declared} {
        error "$def_file: $counted of [expr {$declared eq {} ? 0 : $declared}] components read, the section is missing or cut short"
    }
    return $area
}
