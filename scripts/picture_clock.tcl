source [file dirname [info script]]/picture_common.tcl
read_layout $::env(DEF)
set block [ord::get_db_block]

# TREE
# Level 0 is the net out of the merge gate. A cell on a level's net is a stage if its
# output drives a clock net, which is then on the next level, and a sink otherwise. A
# stage with more than one input connected is a clock gate.
set merge [$block findInst u_clock_mux.u_merge.u_merge]
if {$merge eq "NULL"} {
    error "no merge gate u_clock_mux.u_merge.u_merge in $::env(DEF)"
}
set frontier {}
foreach iterm [$merge getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend frontier [$iterm getNet]
    }
}

set seen [dict create]
set level 0
while {[llength $frontier]} {
    set next {}
    foreach class {branch leaf buffer gate} {
        set tree($class,$level) {}
    }
    set sinks($level) 0
    foreach net $frontier {
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net $level
        set stages 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set outputs {}
            set inputs 0
            foreach pin [$inst getITerms] {
                set pin_net [$pin getNet]
                if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$pin isOutputSignal]} {
                    if {[$pin_net getSigType] eq "CLOCK"} {
                        lappend outputs $pin_net
                    }
                } else {
                    incr inputs
                }
            }
            if {![llength $outputs]} {
                incr sinks($level)
                continue
            }
            incr stages
            lappend tree([expr {$inputs > 1 ? "gate" : "buffer"}],$level) $inst
            lappend next {*}$outputs
        }
        lappend tree([expr {$stages ? "branch" : "leaf"}],$level) $net
    }
    set frontier $next
    incr level
}
set levels $level

# LAYERS
# A faint placement, then the leaf nets, the branch nets from the deepest level up,
# the stages and the merge gate on top.
set work [file rootname $::env(PICTURE)]_layers
file mkdir $work
gui::fit
show_nothing
foreach control {Instances/StdCells/* Instances/Macro} {
    gui::set_display_controls $control visible true
}
save_layer $work/placement.png
exec convert -limit thread $::env(THREADS) $work/placement.png -alpha off -evaluate multiply 0.3 $work/base.png

set palette {#ff2020 #ff7f00 #ffd700 #c8f000 #5ad45a #00c8a0 #00d0ff #a0c8ff}
set leaf_nets {}
set buffers {}
set gates {}
for {set level 0} {$level < $levels} {incr level} {
    lappend leaf_nets {*}$tree(leaf,$level)
    lappend buffers {*}$tree(buffer,$level)
    lappend gates {*}$tree(gate,$level)
}
save_mask $work/leaf.png {} $leaf_nets
set layers [list [list $work/leaf.png #4060d0 0.7 0]]
set legend {}
for {set level [expr {$levels - 1}]} {$level >= 0} {incr level -1} {
    if {![llength $tree(branch,$level)]} {
        continue
    }
    set colour [lindex $palette [expr {min($level, [llength $palette] - 1)}]]
    save_mask $work/level_$level.png {} $tree(branch,$level)
    lappend layers [list $work/level_$level.png $colour 1.0 1]
    set legend [linsert $legend 0 $colour "level $level nets: [llength $tree(branch,$level)]"]
}
save_mask $work/buffers.png $buffers {}
save_mask $work/gates.png $gates {}
save_mask $work/merge.png [list $merge] {}
lappend layers [list $work/buffers.png #ffffff 1.0 1] [list $work/gates.png #f032e6 1.0 2] \
    [list $work/merge.png #ff2020 1.0 5]
lappend legend #4060d0 "leaf nets: [llength $leaf_nets]" #ffffff "buffers: [llength $buffers]" \
    #f032e6 "clock gates: [llength $gates]" #ff2020 "merge gate u_clock_mux.u_merge"

paint_layers $work/base.png $layers $::env(PICTURE)
append_legend $::env(PICTURE) $legend "Core clock tree by level, over the placement"

# CAPTION
set caption [open [file rootname $::env(PICTURE)].txt w]
puts $caption "Core clock tree of $::env(DEF), from the merge gate u_clock_mux.u_merge.u_merge"
puts $caption "Branch nets drive stages, leaf nets sinks only. Buffers and gates are the stages a level drives."
puts $caption [format "%-6s %-8s %8s %6s %8s %6s %7s" level colour branches leaves buffers gates sinks]
for {set level 0} {$level < $levels} {incr level} {
    set colour [expr {[llength $tree(branch,$level)] ? [lindex $palette [expr {min($level, [llength $palette] - 1)}]] : "-"}]
    set row [format "%-6d %-8s %8d %6d %8d %6d %7d" $level $colour [llength $tree(branch,$level)] \
        [llength $tree(leaf,$level)] [llength $tree(buffer,$level)] [llength $tree(gate,$level)] $sinks($level)]
    puts $caption $row
    puts "TREE $row"
}
close $caption
