source [file dirname [info script]]/picture_common.tcl
read_layout $::env(DEF)
set block [ord::get_db_block]

# UNITS
# The first pattern that matches a cell's name gives its unit. The lane clock gates
# belong with the tree, ahead of their lane.
set units {
    fifo       #e6194b {^g_lane\[\d+\]\.u_lane\.u_fifo\.}      {u_fifo  ingress FIFO}
    halfband   #3cb44b {^g_lane\[\d+\]\.u_lane\.u_halfband\.}  {u_halfband  half-band decimator}
    farrow     #4363d8 {^g_lane\[\d+\]\.u_lane\.u_farrow\.}    {u_farrow  Farrow, multipliers}
    aligner    #ffe119 {^g_lane\[\d+\]\.u_lane\.u_aligner\.}   {u_aligner  aligner}
    egress     #f58231 {^g_lane\[\d+\]\.u_lane\.u_egress\.}    {u_egress  egress}
    clock      #ffffff {^(clkbuf_|cfg_clk_delay|dfr_clk_delay|scan_leg_clock|g_lane\[\d+\]\.u_lane\.u_\w+_gate\.)}
                                                               {clock tree buffers and gates}
    lane       #b36ae2 {^g_lane\[\d+\]\.u_lane\.}              {lane  tick framer, lane registers}
    sequencer  #42d4f4 {^u_sequencer\.}                        {u_sequencer}
    registers  #f032e6 {^u_registers\.}                        {u_registers}
    cfg_port   #bfef45 {^u_cfg_port\.}                         {u_cfg_port}
    clock_mux  #fabed4 {^u_\w*clock_mux\.}                     {u_clock_mux, cfg and dfr muxes}
    reset      #469990 {^u_\w*reset_sync\w*\.}                 {reset synchronizers}
    other      #808080 {}                                      {other: top level, ports, scan, fan-out trees}
}

# A name of letters and a number only, as synthesis (_123456_) and repair (rebuffer123,
# hold123) give, carries no unit, so such a cell starts without one. Port buffers and
# scan cells stay at the top level.
set anonymous {^(?!input|output|scan_)[a-z_]*\d+_?$}

set unit [dict create]
set named [dict create]
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set class ""
    foreach {key colour pattern label} $units {
        if {$pattern ne "" && [regexp $pattern $name]} {
            set class $key
            break
        }
    }
    if {$class eq ""} {
        set class [expr {[regexp $anonymous $name] ? "unknown" : "other"}]
    }
    if {$class ne "unknown"} {
        dict incr named $class
    }
    dict set unit $inst $class
}

# CELLS WITHOUT A NAME
# Such a cell takes the unit most common among its neighbours that have one, ring by
# ring out from the named cells. Clock, scan-in and scan-enable pins and nets of more
# than 32 pins are not followed, because they cross units.
set neighbours [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set members {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $unit $inst]} {
            lappend members $inst
        }
    }
    if {[llength $members] < 2 || [llength $members] > 32} {
        continue
    }
    foreach inst $members {
        if {[dict get $unit $inst] eq "unknown"} {
            dict lappend neighbours $inst {*}[lsearch -all -inline -not -exact $members $inst]
        }
    }
}

set pending [dict keys [dict filter $unit value unknown]]
set rings 0
while {[llength $pending]} {
    set found {}
    set left {}
    foreach inst $pending {
        set votes [dict create]
        if {[dict exists $neighbours $inst]} {
            foreach other [dict get $neighbours $inst] {
                set class [dict get $unit $other]
                if {$class ni {unknown other clock}} {
                    dict incr votes $class
                }
            }
        }
        if {[dict size $votes]} {
            lappend found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        } else {
            lappend left $inst
        }
    }
    if {![llength $found]} {
        break
    }
    dict for {inst class} $found {
        dict set unit $inst $class
    }
    set pending $left
    incr rings
}
puts "UNITS $rings rings, [llength $pending] cells left without a unit"
foreach inst $pending {
    dict set unit $inst other
}

# LAYERS
# Macros outlined on black, then one mask for each unit. A unit of a few hundred cells
# or less is widened by two pixels, so that it shows at all.
set work [file rootname $::env(PICTURE)]_layers
file mkdir $work
gui::fit
show_nothing
gui::set_display_controls Instances/Macro visible true
save_layer $work/base.png

set layers {}
set legend {}
set caption [open [file rootname $::env(PICTURE)].txt w]
puts $caption "Standard cells of $::env(DEF) by unit"
puts $caption [format "%-8s %-48s %7s %7s" colour unit cells named]
foreach {key colour pattern label} $units {
    set members [dict keys [dict filter $unit value $key]]
    save_mask $work/$key.png $members {}
    lappend layers [list $work/$key.png $colour 1.0 [expr {[llength $members] < 500 ? 2 : 0}]]
    lappend legend $colour $label
    set names [expr {[dict exists $named $key] ? [dict get $named $key] : 0}]
    puts $caption [format "%-8s %-48s %7d %7d" $colour $label [llength $members] $names]
    puts "UNIT $key [llength $members] cells, $names by name"
}
close $caption

paint_layers $work/base.png $layers $::env(PICTURE)
append_legend $::env(PICTURE) $legend "Standard cells by unit, macros outlined"
