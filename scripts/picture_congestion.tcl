source [file dirname [info script]]/picture_common.tcl
read_layout $::env(DEF)

# TIMING VIEW
# The global router takes its clock nets from the constraints, so the slow corner's
# libraries and the layout view's constraints are read as in the flow.
set lib_dir $platform/lib/NLDM
foreach vt $vt_flavors {
    foreach {group release} $library_releases {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_${release}.lib*]
    }
}
foreach macro $macro_cells {
    read_liberty $lib_dir/$macro.lib
}
read_sdc [file dirname [info script]]/../constraints/flow.sdc

# GLOBAL ROUTE
# The DEF's wires are taken off first, since the router leaves a routed net alone and
# would count no usage for it. The map is thus that of a fresh global route on the
# final placement, with the flow's layers.
set wires 0
foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
}
puts "CONGESTION $wires wires taken off"
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -verbose -congestion_report_file [file rootname $::env(PICTURE)]_overflow.rpt

# HEAT MAP
# GCell usage over capacity, all layers, on a fixed scale of 0 to 100 %. Macros read
# high because their obstructions count against the capacity of the layers they block.
gui::fit
show_nothing
gui::set_display_controls Instances/Macro visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing Type Congestion
gui::set_heatmap Routing Layer All
gui::set_heatmap Routing Direction All
gui::set_heatmap Routing DisplayMin 0
gui::set_heatmap Routing DisplayMax 100
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_layer $::env(PICTURE)
append_legend $::env(PICTURE) {} "GCell usage over capacity, all layers, global route"
gui::dump_heatmap Routing [file rootname $::env(PICTURE)].csv

# CAPTION
# The figures leave out the GCells whose centre lies on a macro.
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $micron} }]
    }
}
set cells 0
set hot 0
set full 0
set peak 0
set file [open [file rootname $::env(PICTURE)].csv]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set covered 0
    foreach box $macros {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
            set covered 1
            break
        }
    }
    if {$covered} {
        continue
    }
    incr cells
    if {$value >= 80} {
        incr hot
    }
    if {$value > 100} {
        incr full
    }
    set peak [expr {max($peak, $value)}]
}
close $file
set figures "GCells off the macros: $cells, at or above 80 %: $hot, over 100 %: $full, highest [format %.1f $peak] %"
set caption [open [file rootname $::env(PICTURE)].txt w]
puts $caption "Global-route congestion of $::env(DEF), signal layers $signal_layers, clock layers $clock_layers"
puts $caption "GCell usage over capacity, all layers, scale 0 to 100 %"
puts $caption $figures
close $caption
puts "CONGESTION $figures"
