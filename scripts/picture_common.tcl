source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $::env(THREADS)

# LAYOUT
proc read_layout {def} {
    global platform vt_flavors macro_cells
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavors {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_cells {
        read_lef $platform/lef/$macro.lef
    }
    read_def $def
}

# Every layer of a picture covers the die at the same scale, so that the layers stack
# pixel for pixel.
proc picture_area {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    return [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $micron} }]
}

proc save_layer {file {width 900}} {
    file delete $file
    save_image -area [picture_area] -width $width $file
    if {![file exists $file]} {
        error "no image written to $file"
    }
}

# VIEWER STATE
proc show_nothing {} {
    foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Instances/StdCells/* Instances/Physical/*
        Instances/Macro Layers/* Misc/Scale\ bar Misc/Instances/Names Misc/Instances/Pins Misc/Instances/Blockages
        Blockages/Placement Blockages/Routing} {
        gui::set_display_controls $control visible false
    }
    gui::clear_highlights -1
    gui::clear_selections
}

# A mask is the layout with nothing shown but highlight group 0 (green), so that its
# green over red is the cover of the highlighted objects and grey outlines drop out.
proc save_mask {file insts nets} {
    gui::clear_highlights -1
    foreach inst $insts {
        gui::highlight_inst [$inst getName] 0
    }
    foreach net $nets {
        gui::highlight_net [$net getName] 0
    }
    save_layer $file
    gui::clear_highlights -1
}

# PAINTING
# Each layer is {mask colour opacity grow}: the mask's cover, widened by grow pixels,
# is painted in the colour over what lies below. The viewer fills a highlighted cell at
# about 40 % green, so a gain of 2.5 paints it solid.
proc paint_layers {base layers out} {
    lassign [exec identify -format "%w %h" $base] width height
    set command [list convert -limit thread $::env(THREADS) $base]
    foreach layer $layers {
        lassign $layer mask colour opacity grow
        set cover [list ( $mask -fx "min(1, max(0, (g - r) * 2.5)) * $opacity" -colorspace Gray]
        if {$grow > 0} {
            lappend cover -morphology Dilate Disk:$grow
        }
        lappend cover )
        lappend command ( -size ${width}x${height} xc:$colour {*}$cover -alpha off -compose CopyOpacity -composite ) \
            -compose Over -composite
    }
    lappend command -alpha off $out
    exec {*}$command
}

# The legend's font is named, since ImageMagick's default font is a PostScript one that
# a machine without Ghostscript's fonts lacks (convert then stops: unable to read font).
set ::picture_font DejaVu-Sans

# A legend strip under the picture: colour swatches and labels in two columns, and a
# scale bar, since the viewer leaves its own out of an image cut to the die.
proc append_legend {picture entries title} {
    lassign [exec identify -format "%w %h" $picture] width height
    lassign [picture_area] x0 y0 x1 y1
    set pixels_per_micron [expr {$width / ($x1 - $x0)}]
    set rows [expr {([llength $entries] / 2 + 1) / 2}]
    set row_height 30
    set strip_height [expr {$rows * $row_height + 90}]
    set command [list convert -limit thread $::env(THREADS) $picture \
        ( -size ${width}x${strip_height} xc:black -font $::picture_font -fill white -pointsize 22 -draw "text 12,28 '$title'"]
    set column_width [expr {$width / 2}]
    set index 0
    foreach {colour label} $entries {
        set x [expr {12 + ($index / $rows) * $column_width}]
        set y [expr {44 + ($index % $rows) * $row_height}]
        lappend command -fill $colour -draw "rectangle $x,[expr {$y + 4}] [expr {$x + 30}],[expr {$y + 22}]" \
            -fill white -draw "text [expr {$x + 42}],[expr {$y + 21}] '$label'"
        incr index
    }
    set bar [expr {round(20 * $pixels_per_micron)}]
    set y [expr {$strip_height - 28}]
    lappend command -fill white -draw "rectangle 12,$y [expr {12 + $bar}],[expr {$y + 6}]" \
        -draw "text [expr {24 + $bar}],[expr {$y + 10}] '20 um'"
    lappend command ) -append +repage $picture
    exec {*}$command
}
