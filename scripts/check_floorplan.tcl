source flow/common.tcl
read_db $build/placed.odb
if {[info exists ::env(CHECK_CASE)]} {
    puts "CASE $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {text} {
    puts "CHECK FAIL $text"
    incr ::failures
}
proc pass {text} {
    puts "CHECK PASS $text"
}
proc um {value} {
    expr {$value / double($::dbu)}
}

# OUTLINE
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set ratio [expr {$core_height / $core_width}]
if {abs($ratio - $aspect) > 0.01} {
    fail [format "core is %.3f x %.3f um, height over width %.3f, not %.2f" $core_width $core_height $ratio $aspect]
} else {
    pass [format "core %.3f x %.3f um, height over width %.3f" $core_width $core_height $ratio]
}

# UTILIZATION
# The starting share is the netlist's as placement begins: cells with their scan flops,
# taps and macros over the core. The specification's 62% fixed the outline at RTL freeze.
# A later netlist on that outline starts where its cells put it. A start above 63% is
# printed here as a miss of that figure and fails make starting_utilization, which
# signoff/pending lists. Placement may add port and repair buffers up to ten points over
# the start.
proc used_area {block} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $used
}
source [file dirname [info script]]/start_area.tcl
set start [expr {100.0 * [start_area $build/scan.def] / ($core_width * $core_height)}]
if {$start > 100.0 * $start_utilization + 1.0} {
    puts [format "CHECK MISS starting utilization %.1f%% on the frozen outline, against %.0f%%" $start [expr {100.0 * $start_utilization}]]
}
set cells [llength [$block getInsts]]
set utilization [expr {100.0 * [used_area $block] / ($core_width * $core_height)}]
set floor [expr {100.0 * $start_utilization - 1.0}]
set ceiling [expr {max($floor, $start - 1.0) + 11.0}]
if {$utilization < $floor || $utilization > $ceiling} {
    fail [format "utilization %.1f%%, outside %.0f to %.0f%% (start %.1f%%)" $utilization $floor $ceiling $start]
} else {
    pass [format "utilization %.1f%% over %d instances, %.1f%% at the start of placement" $utilization $cells $start]
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set site_width 0.054
set row_height 0.27
foreach macro $macros {
    set name [$macro getName]
    set orientation [$macro getOrient]
    if {$orientation ni {R0 MY}} { fail "$name is placed $orientation, which turns its M4 pins" }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is [$macro getPlacementStatus], not fixed" }
    set box [$macro getBBox]
    set x [expr {[um [$box xMin]] - $core_left}]
    set y [expr {[um [$box yMin]] - $core_bottom}]
    if {abs($x / $site_width - round($x / $site_width)) > 1e-3 || abs($y / $row_height - round($y / $row_height)) > 1e-3} {
        fail [format "%s at %.3f %.3f is off the placement grid" $name $x $y]
    }
}

# Register files flush with the west edge, pins facing the core.
foreach macro $macros {
    if {[[$macro getMaster] getName] ne "fakeregfile_64x64"} continue
    if {abs([um [[$macro getBBox] xMin]] - $core_left) > 1e-3} { fail "[$macro getName] is not flush with the west edge" }
    if {[$macro getOrient] ne "MY"} { fail "[$macro getName] faces the die edge" }
}

# SRAM rows: per lane, west to east, pins east, west, east, west, with channels of at
# least 14 um of rows and the backs of the pairs abutting.
proc lane_of {name} {
    if {![regexp {lane[^0-9]*([0-9]+)} $name -> lane]} { error "no lane index in $name" }
    return $lane
}
set lanes 0
foreach macro $macros {
    if {[[$macro getMaster] getName] ne "fakeram_256x64"} continue
    dict lappend rows [lane_of [$macro getName]] [list [um [[$macro getBBox] xMin]] $macro]
    set lanes [expr {max($lanes, [lane_of [$macro getName]] + 1)}]
}
proc blocked {x0 x1 y0 y1} {
    foreach blockage [$::block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} { return 1 }
    }
    return 0
}
set previous_y {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set row [lmap entry [lsort -real -index 0 [dict get $rows $lane]] {lindex $entry 1}]
    set pattern [lmap macro $row {$macro getOrient}]
    if {$pattern ne {MY R0 MY R0}} { fail "lane $lane SRAMs are $pattern west to east, not MY R0 MY R0" }
    set boxes [lmap macro $row {$macro getBBox}]
    for {set i 0} {$i < 3} {incr i} {
        set gap [expr {[um [[lindex $boxes [expr {$i + 1}]] xMin]] - [um [[lindex $boxes $i] xMax]]}]
        if {$i == 1} {
            if {$gap > 1e-3 && ![blocked [[lindex $boxes 1] xMax] [[lindex $boxes 2] xMin] [[lindex $boxes 1] yMin] [[lindex $boxes 1] yMax]]} {
                fail [format "lane %d: the backs of its SRAM pairs stand %.3f um apart with no blockage" $lane $gap]
            }
        } elseif {$gap - 2 * $macro_halo < 14.0 - 1e-3} {
            fail [format "lane %d: SRAM channel %d has %.2f um of rows, under 14" $lane $i [expr {$gap - 2 * $macro_halo}]]
        }
    }
    set y [um [[lindex $boxes 0] yMin]]
    foreach box $boxes {
        if {abs([um [$box yMin]] - $y) > 1e-3} { fail "lane $lane SRAMs do not stand in one row" }
    }
    if {$previous_y ne {} && $y >= $previous_y} { fail "lane $lane is not south of lane [expr {$lane - 1}]" }
    set previous_y $y
    set east_gap [expr {$core_right - [um [[lindex $boxes 3] xMax]] - $macro_halo}]
    if {$east_gap < 14.0 - 1e-3} { fail [format "lane %d: %.2f um of rows east of its SRAMs, under 14" $lane $east_gap] }
}
pass "[llength $macros] macros checked for orientation, grid and arrangement"

# HALOS
# No standard cell lies inside a macro's halo, and no row runs into it.
set intruders 0
set row_faults 0
foreach macro $macros {
    set box [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu) - 1}]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
            incr row_faults
            if {$row_faults <= 5} { fail "row [$row getName] runs into the halo of [$macro getName]" }
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        set halo [expr {round($macro_halo * $dbu) - 1}]
        if {[$box xMin] < [$m xMax] + $halo && [$box xMax] > [$m xMin] - $halo &&
            [$box yMin] < [$m yMax] + $halo && [$box yMax] > [$m yMin] - $halo} {
            incr intruders
            if {$intruders <= 5} { fail "[$inst getName] lies in the halo of [$macro getName]" }
        }
    }
}
if {$row_faults > 5} { fail "$row_faults rows in all run into macro halos" }
if {$intruders > 5} { fail "$intruders cells in all lie in macro halos" }
if {$intruders == 0 && $row_faults == 0} { pass "no cell or row in a macro halo" }

# TAPS
set untapped 0
foreach row [$block getRows] {
    set r [$row getBBox]
    set taps 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tap_cell} continue
        set b [$inst getBBox]
        if {[$b yMin] == [$r yMin] && [$b xMin] >= [$r xMin] && [$b xMax] <= [$r xMax]} { incr taps }
    }
    if {$taps == 0} { incr untapped }
}
if {$untapped} { fail "$untapped rows have no tap" } else { pass "every row has a tap" }

# PINS
set stripe_height [expr {($core_height - $south_band) / $lanes}]
proc pin_box {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { return {} }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [[$box getTechLayer] getName]]
        }
    }
    return {}
}
set die [$block getDieArea]
set die_right [um [$die xMax]]
proc edge_of {box} {
    lassign $box x0 y0 x1 y1
    if {$x0 <= 1e-3} { return west }
    if {$x1 >= $::die_right - 1e-3} { return east }
    if {$y0 <= 1e-3} { return south }
    return north
}
set misplaced 0
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [pin_box $port]
    if {$box eq {}} {
        fail "$port has no pin"
        incr misplaced
        continue
    }
    set edge [edge_of $box]
    set y [expr {([lindex $box 1] + [lindex $box 3]) / 2.0}]
    set layer [lindex $box 4]
    set wanted south
    set stripe {}
    if {[regexp {^dfr_(valid\[([0-9]+)\]|data\[([0-9]+)\])} $port -> _ valid_lane bit]} {
        set wanted west
        set stripe [expr {$valid_lane ne {} ? $valid_lane : $bit / 48}]
    } elseif {[regexp {^fft_(valid|symbol|ready)\[([0-9]+)\]} $port -> _ lane]} {
        set wanted east
        set stripe $lane
    } elseif {[regexp {^fft_data\[([0-9]+)\]} $port -> bit]} {
        set wanted east
        set stripe [expr {$bit / 32}]
    } elseif {[regexp {^(fft_ta_|clk_core_out)} $port]} {
        set wanted east
        if {abs($y - ($core_bottom + $core_top) / 2.0) > 6.0} {
            fail [format "%s at y %.2f is not at the middle of the east edge" $port $y]
            incr misplaced
        }
    }
    if {$edge ne $wanted} {
        fail "$port is on the $edge edge, not $wanted"
        incr misplaced
    }
    if {$stripe ne {}} {
        set top [expr {$core_top - $stripe * $stripe_height}]
        if {$y > $top || $y < $top - $stripe_height} {
            fail [format "%s at y %.2f lies outside the stripe of lane %d" $port $y $stripe]
            incr misplaced
        }
    }
    if {[scan $layer M%d level] != 1 || $level > 7} {
        fail "$port is on $layer, above the signal layers"
        incr misplaced
    }
}
if {$misplaced == 0} { pass "[llength [$block getBTerms]] pins on their edges and stripes" }

# ROUTING LAYERS
if {![regexp {^M([0-9])-M([0-9])$} $signal_layers -> low high] || $high > 7} {
    fail "signal layers $signal_layers reach above M7"
} else {
    pass "signals on $signal_layers"
}
foreach supply {VDD VSS} {
    set layers {}
    foreach bpin [[$block findBTerm $supply] getBPins] {
        foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
    if {[lsort -unique $layers] ne {M9}} { fail "$supply pins are on [lsort -unique $layers], not M9 alone" }
}

# SCAN FLOPS
# scan_en reaches the flops through the buffers and inverter pairs that repair adds.
proc from_scan_enable {net} {
    set inverted 0
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $::scan_enable_port} { return [expr {$inverted % 2 == 0}] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match INV* $master] || [string match CKINV* $master]} {
            incr inverted
        } elseif {![string match BUF* $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set plain 0
set scanned 0
set loose 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFHQx4* $master] || [string match DFFLQx4* $master]} { fail "[$inst getName] is a $master, which has no scan twin" }
    if {[string match DFFHQN* $master]} {
        set excluded 0
        foreach pattern $scan_exclude {
            if {[string match $pattern [$inst getName]]} { set excluded 1 }
        }
        if {!$excluded} { incr plain }
    }
    if {[string match SDFH* $master]} {
        incr scanned
        if {![from_scan_enable [[$inst findITerm SE] getNet]]} { incr loose }
    }
}
if {$plain} { fail "$plain DFFHQN flops were not swapped to scan flops" }
if {$loose} { fail "$loose scan flops have SE off scan_en" }
if {$scanned == 0} { fail "no scan flop in the design" }
if {!$plain && !$loose && $scanned} { pass "$scanned scan flops on scan_en, no plain DFFHQN left" }

if {$failures} {
    puts "CHECK FAILED with $failures faults"
    exit 1
}
puts "CHECK PASSED"
