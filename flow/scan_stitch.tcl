# Sourced by the placement stage after global placement, in its session.

# CLOCK TREES
# Every scan flop is put on the tree that clocks it, found by walking its clock net back
# through clock gates and buffers to one of the three tree roots.
set block [ord::get_db_block]
set tree_roots [dict create \
    u_clock_mux.u_merge.u_merge core \
    u_dfr_clock_mux.u_select dfr \
    u_cfg_clock_mux.u_select cfg]

proc clock_tree_of {net} {
    global tree_roots
    for {set step 0} {$step < 16} {incr step} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[dict exists $tree_roots [$inst getName]]} { return [dict get $tree_roots [$inst getName]] }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set tree [clock_tree_of [[$inst findITerm CLK] getNet]]
    if {$tree eq ""} { error "scan flop [$inst getName] is on no known clock tree" }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $tree $x $y]
}
set flop_count [llength $flops]
puts "SCAN $flop_count scan flops"

# ORDER BY LOCATION
# The core is swept in bands 4.32 um high, west to east in even bands and back in odd
# ones, from the south edge where the scan pins are. The sweep is cut into eight runs of
# equal length.
set band [expr {round(4.32 * [$block getDbUnitsPerMicron])}]
set swept [lsort -command {apply {{a b} {
    upvar #0 band band
    set band_a [expr {[lindex $a 3] / $band}]
    set band_b [expr {[lindex $b 3] / $band}]
    if {$band_a != $band_b} { return [expr {$band_a - $band_b}] }
    set order [expr {[lindex $a 2] - [lindex $b 2]}]
    if {$band_a % 2} { set order [expr {-$order}] }
    return $order
}}} $flops]

# SYNCHRONIZER PAIRS
# A synchronizer's first stage goes into the chain just ahead of its second stage, so
# that its output feeds the next flop and nothing else, and no chain ends on it.
proc register_name {inst} {
    regsub {\$.*$} [$inst getName] {} name
    return $name
}
set second_stages {}
foreach flop $swept {
    set name [register_name [lindex $flop 0]]
    if {[string match *second_stage* $name]} { dict set second_stages $name 1 }
}
set pairs {}
set paired {}
foreach flop $swept {
    set name [register_name [lindex $flop 0]]
    if {[string match *first_stage* $name]} {
        set partner [string map {first_stage second_stage} $name]
        if {![dict exists $second_stages $partner]} { error "first stage $name has no second stage" }
        dict set pairs $partner $flop
        continue
    }
    lappend paired $flop
}
set swept {}
foreach flop $paired {
    set name [register_name [lindex $flop 0]]
    if {[dict exists $pairs $name]} { lappend swept [dict get $pairs $name] }
    lappend swept $flop
}
if {[llength $swept] != $flop_count} { error "pairing lost flops: [llength $swept] of $flop_count" }

# A cut never falls between the two stages of a synchronizer.
set chain_count 8
set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    if {[string match *first_stage* [register_name [lindex $swept $last 0]]]} { incr last }
    lappend chains [lrange $swept $first $last]
    set first [expr {$last + 1}]
}

# GROUP BY TREE
# Within a run the deframer and register-port flops go first, each group in sweep
# order, so that a chain changes tree at most twice. Both stages of a synchronizer are
# on one tree and stay side by side.
proc group_by_tree {run} {
    set ordered {}
    foreach tree {dfr cfg core} {
        foreach flop $run {
            if {[lindex $flop 1] eq $tree} { lappend ordered $flop }
        }
    }
    return $ordered
}

# STITCH
# SDFH has only QN, so each flop passes the inverse of its scan input on. A lockup
# latch on the launching flop's clock holds the data for half a period where the chain
# moves to another tree.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set tie_nets {}
set output_gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set test_mode_net [[$block findBTerm test_mode] getNet]
foreach iterm [$test_mode_net getITerms] {
    if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set test_mode_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
set report [open $build/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set ordered [group_by_tree [lindex $chains $chain]]
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach iterm [$source getITerms] {
        if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set source [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set previous_tree ""
    set previous_inst ""
    set position 0
    foreach flop $ordered {
        lassign $flop inst tree x y
        if {$previous_tree ne "" && $tree ne $previous_tree} {
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain\_$lockups]
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $source
            set source [odb::dbNet_create $block scan_lockup_net_$chain\_$lockups]
            [$latch findITerm Q] connect $source
            puts $report "chain $chain $position [$latch getName] lockup"
            incr position
            incr lockups
        }
        set scan_in [$inst findITerm SI]
        $scan_in disconnect
        $scan_in connect $source
        set source [[$inst findITerm QN] getNet]
        puts $report "chain $chain $position [$inst getName] flop"
        incr position
        set previous_tree $tree
        set previous_inst $inst
    }

    # The scan output port was tied low until now, directly or through its port
    # buffer. The chain's end now reaches it through an AND with test_mode, so that the
    # port stays low outside test, as before stitching, and is known after reset.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_load ""
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set port_load [[$iterm getInst] findITerm A]
        }
    }
    set gate [odb::dbInst_create $block $output_gate_master scan_out_gate_$chain]
    $gate setLocation {*}[$previous_inst getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect $test_mode_net
    set gate_net [odb::dbNet_create $block scan_out_net_$chain]
    [$gate findITerm Y] connect $gate_net
    if {$port_load ne ""} {
        lappend tie_nets [$port_load getNet]
        $port_load disconnect
        $port_load connect $gate_net
    } else {
        lappend tie_nets [$port getNet]
        $port disconnect
        $port connect $gate_net
    }
    puts $report "length $chain [llength $ordered]"
}
close $report

# A tie cell whose net now has no load goes, with its net.
foreach net [lsort -unique $tie_nets] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    incr loads [llength [$net getBTerms]]
    if {$loads == 0} {
        foreach tie $drivers { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $net
    }
}
# A scan input that placement left without a port buffer gets one now.
foreach port [get_ports scan_in*] {
    set buffered 0
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
        if {[string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} { set buffered 1 }
    }
    if {!$buffered} {
        insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] \
            -buffer_name scan_in_buffer -net_name scan_in_net
    }
}

puts "SCAN stitched $chain_count chains, $lockups lockup latches"
