source [file dirname [info script]]/common.tcl

# DESIGN
read_verilog $::env(NETLIST)
link_design marshfield_dfe
read_sdc constraints/flow.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# OUTLINE
# Cells count as the scan stage leaves them, since every DFFHQN becomes an SDFH before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set name [$master getName]
    if {[regexp {^(DFFHQNx[0-9])_ASAP7_75t_(.*)$} $name -> kind flavor] && [dict exists $scan_swap $kind]} {
        set twin [[ord::get_db] findMaster [dict get $scan_swap $kind]_ASAP7_75t_$flavor]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Taps depend on the outline, so the outline is found by a few rounds from cells and macros alone.
set tap [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set tap_total 0.0
for {set round 0} {$round < 4} {incr round} {
    set core_area [expr {($cell_area + $macro_area + $tap_total) / $start_utilization}]
    set core_width [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
    set core_height [expr {$row_height * round($aspect * $core_width / $row_height)}]
    set rows [expr {round($core_height / $row_height)}]
    set tap_total [expr {$rows * (2 + floor($core_width / $tap_distance)) * $tap_area}]
}
puts [format "OUTLINE cells %.1f um2, macros %.1f um2, taps %.1f um2, core %.3f x %.3f um" \
    $cell_area $macro_area $tap_total $core_width $core_height]

# The core is the one fixed at RTL freeze. The derivation above is printed beside it,
# with the utilization that this netlist starts at on the fixed core.
lassign $frozen_core core_width core_height
puts [format "OUTLINE fixed core %.3f x %.3f um, starting utilization %.1f%%" $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area + $tap_total) / ($core_width * $core_height)}]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Lane stripes run north to south above the south band, lane 0 at the north.
proc lane_of {name} {
    if {![regexp {lane[^0-9]*([0-9]+)} $name -> lane]} { error "no lane index in $name" }
    return $lane
}

# Macros sit on the site grid in x and on every eighth row in y, where the rows and
# the M4 tracks of their pins line up.
proc on_grid {x y} {
    set step [expr {8 * $::row_height}]
    list [expr {$::core_left + $::site_width * round(($x - $::core_left) / $::site_width)}] \
        [expr {$::core_bottom + $step * floor(($y - $::core_bottom) / $step + 1e-6)}]
}

set lanes [llength [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *]]
set stripe_height [expr {($core_height - $south_band) / $lanes}]
proc stripe_top {lane} {
    expr {$::core_top - $lane * $::stripe_height}
}

# Register files stand flush with the west edge at the top of their stripe, mirrored so
# that their pins face the write logic and the rest of the lane.
set regfiles [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *]
foreach regfile $regfiles {
    set name [get_full_name $regfile]
    set master [[$block findInst $name] getMaster]
    set height [expr {[$master getHeight] / double($dbu)}]
    set y [expr {[stripe_top [lane_of $name]] - $macro_halo - $height}]
    place_macro -macro_name $name -location [on_grid $core_left $y] -orientation MY -exact
}

# The four SRAMs of a lane stand in one row near the east edge as two facing pairs.
# West to east: mirrored (pins east), channel, upright (pins west), then the same again.
# The backs of the two pairs stand a blocked gap apart, because the macros' M4
# obstructions reach their edges and break the spacing rule when they abut.
set srams [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *] {get_full_name $cell}]]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set members {}
    foreach name $srams {
        if {[lane_of $name] == $lane} { lappend members $name }
    }
    if {[llength $members] != 4} { error "lane $lane has [llength $members] SRAMs, not 4" }
    set master [[$block findInst [lindex $members 0]] getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set y [expr {[stripe_top $lane] - ($stripe_height + $height) / 2.0}]
    set east [expr {$core_right - $egress_column - 4 * $width - 2 * $sram_channel - $sram_back_gap}]
    set places [list \
        [list $east MY] \
        [list [expr {$east + $width + $sram_channel}] R0] \
        [list [expr {$east + 2 * $width + $sram_channel + $sram_back_gap}] MY] \
        [list [expr {$east + 3 * $width + 2 * $sram_channel + $sram_back_gap}] R0]]
    foreach name $members place $places {
        lassign $place x orientation
        place_macro -macro_name $name -location [on_grid $x $y] -orientation $orientation -exact
    }

    # The gap between the backs of the pairs is blocked.
    set back_west [[[$block findInst [lindex $members 1]] getBBox] xMax]
    set back_east [[[$block findInst [lindex $members 2]] getBBox] xMin]
    set bottom [[[$block findInst [lindex $members 1]] getBBox] yMin]
    set top [[[$block findInst [lindex $members 1]] getBBox] yMax]
    if {$back_east > $back_west} {
        create_blockage -region [lmap value [list $back_west $bottom $back_east $top] {expr {$value / double($dbu)}}]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ROWS AND TAPS
# The halo is a strip without rows around each macro. Every row piece left between
# macros is at least 14 um long, so each gets its taps.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Release 1.1 keeps every pin of release 1.0 where it was, taken from the frozen start that
# make frozen-start writes from release 1.0's routed DEF. Release 1.0 placed them by regions:
# each stream on its own stripe of the west and east edges, the deframer pins below the
# register file, the timing-advance pins and clk_core_out at the middle of the east edge,
# the PLL and scan clocks at the middle of the south edge and the rest of the south pins
# along it.
set pin_file [open $frozen_pins]
set pin_name {}
set pin_layer {}
set pin_size {}
set placed 0
while {[gets $pin_file line] >= 0} {
    if {[regexp {^\s*- (\S+) \+ NET \S+ (\+ SPECIAL )?} $line -> name special]} {
        set pin_name [expr {$special eq "" ? $name : {}}]
    } elseif {$pin_name ne {} && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
        set pin_layer $layer
        set pin_size [list [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]
    } elseif {$pin_name ne {} && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \) N ;} $line -> x y]} {
        place_pin -pin_name $pin_name -layer $pin_layer -pin_size $pin_size \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        incr placed
        set pin_name {}
    }
}
close $pin_file
set ports [llength [get_ports *]]
if {$placed != $ports} {
    error "$placed pins placed from $frozen_pins, the design has $ports ports"
}

# REPORT
report_design_area
write_stage floorplan
