source flow/settings.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set mode $::env(MODE)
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

# Skew and insertion are targets at the slow corner and are only reported at the
# fast one. The offset of clk_core_out is judged at both, in the functional modes.
proc figure {name value unit limit judged} {
    if {!$judged} {
        say [format "FIGURE %s %.1f %s limit none REPORT" $name $value $unit]
    } elseif {abs($value) <= $limit} {
        say [format "FIGURE %s %.1f %s limit %g PASS" $name $value $unit $limit]
    } else {
        say [format "FIGURE %s %.1f %s limit %g FAIL" $name $value $unit $limit]
        incr ::failures
    }
}
say "SESSION corner $corner mode $mode database $database"
say "RULE skew is the spread of the arrivals of the clock's rising edge at the register and macro clock pins of one clock, the worse of the early and late analysis"
say "RULE insertion is the latest late arrival, counted from the clock edge at the block pin through the clock mux, with the few ps that the pin's load adds to the driving cell set by the constraints"
say "RULE skew and insertion are judged at SS and reported at FF, the offsets of clk_core_out are judged in w and n at both"
if {$corner ni {SS FF} || $mode ni {w n shift}} {
    fail "corner $corner or mode $mode is not one of SS FF and w n shift"
    finish
}
if {![file exists $database]} {
    fail "no database $database"
    finish
}

# LIBRARIES
# The fast corner holds two releases of the RVT SIMPLE group, and the older one is
# taken, as for every other group. The macros have a typical view only.
set lib_dir $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_cells {
    read_lef $platform/lef/$macro.lef
}
foreach vt $vt_flavors {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]] 0]
    }
}
foreach macro $macro_cells {
    read_liberty $lib_dir/$macro.lib
}

# DESIGN
read_db $database
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)]} {
    say "CASE $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# A database without wires is estimated with clock wires on the tree's layer, as the
# trial tree was built.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    say "PARASITICS extracted with rcx_patterns.rules"
} else {
    set_wire_rc -clock -layer $cts_wire_layer
    estimate_parasitics -placement
    say "PARASITICS estimated from placement, the database has no wires"
}

# ARRIVALS
# Arrival of each clock's rising edge at every register and macro clock pin, early
# and late with the derates of the constraints. Behind an inverting branch that edge
# arrives as a falling transition, which is taken in its place.
proc arrivals {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set found {}
    foreach line [split $text \n] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> clock edge rise_early rise_late fall_early fall_late]} {
            fail "unparsed arrival line at [get_full_name $pin]: $line"
            continue
        }
        if {$edge ne "^"} continue
        if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
            dict set found $clock [list $rise_early $rise_late]
        } elseif {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
            dict set found $clock [list $fall_early $fall_late]
        } else {
            fail "$clock has no arrival of its rising edge at [get_full_name $pin]"
        }
    }
    return $found
}

set sinks {}
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set found [arrivals $pin]
    if {![dict size $found]} { incr unclocked }
    dict for {clock times} $found {
        dict lappend sinks $clock [list [get_full_name $pin] {*}$times]
    }
}
say "REGISTERS [llength [all_registers -clock_pins]] clock pins, $unclocked without a clock in mode $mode"

# SKEW AND INSERTION
# The skew figure is the spread of the arrivals, the worse of the early and the late
# analysis. The latest late against the earliest early arrival (skew_ocv) holds the
# derates too and is reported only. OpenSTA's report_clock_skew pairs launch and
# capture over paths and includes clock gates, so it is kept below for reference.
proc spread {entries} {
    set by_early [lsort -real -index 1 $entries]
    set by_late [lsort -real -index 2 $entries]
    set early_skew [expr {[lindex $by_early end 1] - [lindex $by_early 0 1]}]
    set late_skew [expr {[lindex $by_late end 2] - [lindex $by_late 0 2]}]
    dict create skew [expr {max($early_skew, $late_skew)}] \
        first_early [lindex $by_early 0] last_early [lindex $by_early end] \
        first_late [lindex $by_late 0] last_late [lindex $by_late end]
}
set judged [expr {$corner eq "SS"}]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    if {$clock eq "clk_core_out"} continue
    if {![dict exists $sinks $clock]} {
        fail "$clock reaches no register in mode $mode"
        continue
    }
    set entries [dict get $sinks $clock]
    set clock_spread [spread $entries]
    dict with clock_spread {}
    say [format "CLOCK %s %d sinks, early %.1f to %.1f ps, late %.1f to %.1f ps" $clock [llength $entries] \
        [lindex $first_early 1] [lindex $last_early 1] [lindex $first_late 2] [lindex $last_late 2]]
    say "CLOCK $clock earliest [lindex $first_early 0], latest [lindex $last_late 0]"
    figure insertion_$clock [lindex $last_late 2] ps 380 $judged
    figure skew_ocv_$clock [expr {[lindex $last_late 2] - [lindex $first_early 1]}] ps 60 0

    # The clock mux's leg flops sit ahead of the trees, beside the clock pins, and reach
    # the trees only through synchronizers. Skew is judged over the tree's own sinks,
    # and the spread with the legs is reported beside it. A clock that reaches the legs
    # alone is judged over them.
    set tree_entries [lsearch -all -inline -not -glob -index 0 $entries {u_clock_mux.*}]
    if {[llength $tree_entries] && [llength $tree_entries] < [llength $entries]} {
        figure skew_$clock [dict get [spread $tree_entries] skew] ps 60 $judged
        figure skew_${clock}_with_mux $skew ps 60 0
    } else {
        figure skew_$clock $skew ps 60 $judged
    }
}

# In shift the scan clock drives all three trees, core_clk included, so their joint
# spread is the skew of the scan clock in that mode.
if {$mode eq "shift" && [dict exists $sinks scan_clk] && [dict exists $sinks core_clk]} {
    set entries [concat [dict get $sinks scan_clk] [dict get $sinks core_clk]]
    set entries [lsearch -all -inline -not -glob -index 0 $entries {u_clock_mux.*}]
    figure skew_shift_trees [dict get [spread $entries] skew] ps 60 $judged
}

say "REFERENCE report_clock_latency and report_clock_skew, not judged"
foreach clock [dict keys $sinks] {
    with_output_to_variable text {report_clock_latency -clock $clock -digits 1}
    with_output_to_variable skew_text {report_clock_skew -clock $clock -digits 1}
    if {![regexp "Clock $clock\\s" $text]} { fail "report_clock_latency has no section for $clock" }
    say [string trimright $text]
    say [string trimright $skew_text]
}

# FORWARDED CLOCK
# clk_core_out is one more sink of core_clk for the FFT engine, so it is held to the
# skew limit against the registers of the FFT port. Shift clocks that port from the
# tester, so its figures there are reported only.
set fft_outputs [get_ports {fft_valid* fft_symbol* fft_data*}]
set fft_inputs [get_ports {fft_ready* fft_ta_valid fft_ta_data*}]

# The walks also end on ports and on cell outputs that drive nothing, which are no
# registers and are counted apart.
set registers {}
foreach pin [all_registers -clock_pins] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
}
set launching {}
set capturing {}
set other_ends {}
foreach pin [get_fanin -to $fft_outputs -startpoints_only] {
    set name [expr {[get_property $pin is_port] ? [get_full_name $pin] : [get_full_name [get_cells -of_objects $pin]]}]
    if {[dict exists $registers $name]} { dict set launching $name 1 } else { dict set other_ends $name 1 }
}
foreach pin [get_fanout -from $fft_inputs -endpoints_only] {
    set name [expr {[get_property $pin is_port] ? [get_full_name $pin] : [get_full_name [get_cells -of_objects $pin]]}]
    if {[dict exists $registers $name]} { dict set capturing $name 1 } else { dict set other_ends $name 1 }
}
set port_registers [dict merge $launching $capturing]
set port_sinks {}
if {[dict exists $sinks core_clk]} {
    foreach entry [dict get $sinks core_clk] {
        set name [file dirname [lindex $entry 0]]
        if {[dict exists $port_registers $name]} { lappend port_sinks $entry }
    }
}
say "FFT PORT [dict size $port_registers] registers, [dict size $launching] launching and [dict size $capturing] capturing, [llength $port_sinks] on core_clk"
say "FFT PORT [dict size $other_ends] other ends of the walks: [lsort [dict keys $other_ends]]"
set reached [lmap entry $port_sinks {file dirname [lindex $entry 0]}]
foreach name [dict keys $port_registers] {
    if {$name ni $reached} { fail "FFT port register $name is not clocked by core_clk" }
}
if {![llength $port_sinks]} { fail "no FFT port register found" }

set out_times {}
set found [arrivals [get_ports clk_core_out]]
if {[dict exists $found clk_core_out]} {
    set out_times [dict get $found clk_core_out]
} else {
    fail "no clk_core_out arrival at its port"
}
set functional [expr {$mode ne "shift"}]
set worst {mean 0.0 earliest 0.0 latest 0.0}
foreach analysis {early late} index {1 2} {
    set out [lindex $out_times [expr {$index - 1}]]
    set times [lmap entry $port_sinks {lindex $entry $index}]
    if {![llength $times] || ![llength $out_times]} break
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set offsets [list mean [expr {$out - $mean}] earliest [expr {$out - [tcl::mathfunc::min {*}$times]}] \
        latest [expr {$out - [tcl::mathfunc::max {*}$times]}]]
    say [format "CORE OUT %s: clk_core_out %.1f ps, port registers %.1f to %.1f ps, mean %.1f ps" $analysis $out \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]
    dict for {name offset} $offsets {
        if {abs($offset) > abs([dict get $worst $name])} { dict set worst $name $offset }
    }
}
dict for {name offset} $worst {
    figure core_out_offset_$name $offset ps 60 $functional
}

finish
