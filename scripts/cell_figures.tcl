set database $::env(FLOW_BUILD)/$::env(STAGE).odb

# REPORT
file mkdir [file dirname $::env(CHECK_REPORT)]
set report [open $::env(CHECK_REPORT) w]
set failures 0
proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}
proc fail {text} {
    say "CHECK FAIL $text"
    incr ::failures
}
proc finish {} {
    if {$::failures} {
        say "CHECK FAILED with $::failures faults"
        exit 1
    }
    say "CHECK PASSED"
    exit 0
}
say "SESSION database $database"
if {![file exists $database]} {
    fail "no database $database"
    finish
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL COUNTS
# Fill and decap cells (class CORE SPACER) are left out of every figure. Taps are
# left out of the threshold shares and counted in the utilization.
set counts {R 0 L 0 SL 0}
set areas {R 0.0 L 0.0 SL 0.0}
set taps 0
set fill 0
set macros 0
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set type [$master getType]
    if {$type eq "CORE_SPACER"} {
        incr fill
        continue
    }
    set used [expr {$used + $area}]
    if {[$master isBlock]} {
        incr macros
    } elseif {$type eq "CORE_WELLTAP"} {
        incr taps
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
        dict incr counts $flavor
        dict set areas $flavor [expr {[dict get $areas $flavor] + $area}]
    } else {
        fail "[$inst getName] is a [$master getName], of no known threshold flavor"
    }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set cell_area [tcl::mathop::+ {*}[dict values $areas]]
say "CELLS $cells standard cells (R [dict get $counts R], L [dict get $counts L], SL [dict get $counts SL]), $taps taps, $macros macros, $fill fill and decap cells"
if {$cells == 0} {
    fail "no standard cell in $database"
    finish
}

# FIGURES
proc figure {name value unit limit} {
    if {$limit eq "none"} {
        say [format "FIGURE %s %.1f %s limit none REPORT" $name $value $unit]
    } elseif {$value <= $limit} {
        say [format "FIGURE %s %.1f %s limit %g PASS" $name $value $unit $limit]
    } else {
        say [format "FIGURE %s %.1f %s limit %g FAIL" $name $value $unit $limit]
        incr ::failures
    }
}
figure slvt_share [expr {100.0 * [dict get $counts SL] / $cells}] % 35
figure slvt_area_share [expr {100.0 * [dict get $areas SL] / $cell_area}] % none
figure lvt_share [expr {100.0 * [dict get $counts L] / $cells}] % none

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
say [format "AREA %.1f um2 of cells, taps and macros in a core of %.1f um2" $used $core_area]
figure utilization [expr {100.0 * $used / $core_area}] % none

finish
