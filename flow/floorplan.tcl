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
# Each stream's pins sit on its own stripe of the west and east edges. The deframer
# pins take the stretch below the register file.
proc edge_range {low high} {
    format "%.3f-%.3f" $low $high
}
set middle [expr {($core_bottom + $core_top) / 2.0}]
set advance_window [list [expr {$middle - 4.0}] [expr {$middle + 4.0}]]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set top [stripe_top $lane]
    set bottom [expr {$top - $stripe_height}]
    set deframer {}
    lappend deframer dfr_valid\[$lane\]
    for {set bit [expr {48 * $lane}]} {$bit < 48 * ($lane + 1)} {incr bit} { lappend deframer dfr_data\[$bit\] }
    set deframer_top [expr {$top - 2 * $macro_halo - 28.0}]
    set_io_pin_constraint -pin_names $deframer -region left:[edge_range [expr {$bottom + 2.0}] $deframer_top]

    set stream [list fft_valid\[$lane\] fft_symbol\[$lane\] fft_ready\[$lane\]]
    for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} { lappend stream fft_data\[$bit\] }
    set low [expr {$bottom + 2.0}]
    set high [expr {$top - 2.0}]
    lassign $advance_window window_low window_high
    if {$low < $window_high && $high > $window_low} {
        if {$window_low - $low > $high - $window_high} { set high $window_low } else { set low $window_high }
    }
    set_io_pin_constraint -pin_names $stream -region right:[edge_range $low $high]
}
proc port_names {patterns} {
    lmap port [get_ports $patterns] {get_name $port}
}
set advance [port_names {clk_core_out fft_ta_valid fft_ta_data*}]
set_io_pin_constraint -pin_names $advance -region right:[edge_range {*}$advance_window]

set center [expr {($core_left + $core_right) / 2.0}]
set_io_pin_constraint -pin_names {clk_pll_a clk_pll_b clk_scan} -region bottom:[edge_range [expr {$center - 3.0}] [expr {$center + 3.0}]]
set south [port_names {cfg_* clk_dfr clk_cfg rst_* scan_* test_mode}]
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_bottom -corner_avoidance 2.0

# REPORT
report_design_area
write_stage floorplan
