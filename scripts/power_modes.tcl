source flow/settings.tcl
set_thread_count $::env(THREADS)
set mode $::env(MODE)
set corner $::env(CORNER)
set database $::env(POWER_DATABASE)
set spef $::env(POWER_SPEF)
set saif $::env(POWER_SAIF)
set power_dir $::env(POWER_DIR)
set limits signoff/marshfield_dfe.limits.toml

# REPORTS
# Each activity writes its own report, which ends with POWER DONE once every figure
# is in. A session that stops leaves the later reports missing.
proc fail {text} {
    puts "POWER FAIL $text"
    if {[info exists ::report]} {
        puts $::report "POWER FAIL $text"
        close $::report
    }
    exit 1
}
proc say {text} {
    puts $text
    puts $::report $text
    flush $::report
}
proc open_report {activity} {
    set ::report [open $::power_dir/${::mode}_${activity}_$::corner.rpt w]
    say "SESSION mode $::mode corner $::corner database $::database parasitics $::spef"
    say "ACTIVITY $activity"
}

puts "SESSION mode $mode corner $corner database $database parasitics $spef activity $saif"
if {$mode ni {w n} || $corner ni {SS TT}} {
    fail "mode $mode or corner $corner is not one of w n and SS TT"
}
foreach file [list $database $spef $saif $limits] {
    if {![file exists $file]} { fail "no file $file" }
}
file mkdir $power_dir

# MACRO ALLOWANCE
set stream [open $limits]
set text [read $stream]
close $stream
foreach macro $macro_cells {
    if {![regexp -line "^macro_mw\\.$macro = (\[0-9.\]+)" $text -> macro_mw($macro)]} {
        fail "no macro_mw.$macro in $limits"
    }
}

# LIBRARIES
set lib_dir $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavors {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_cells {
    read_lef $platform/lef/$macro.lef
}
set libs {}
foreach vt $vt_flavors {
    foreach {group release} $library_releases {
        set file [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}.lib*]
        read_liberty $file
        lappend libs $file
    }
}
# The macros have a typical view only, which serves both corners.
foreach macro $macro_cells {
    read_liberty $lib_dir/$macro.lib
    lappend libs $lib_dir/$macro.lib
}

# DESIGN, CONSTRAINTS AND PARASITICS
read_db $database
read_spef -name $corner $spef
set ::clock_tree_built 1
read_sdc -mode $mode constraints/$mode.sdc
set_mode $mode
set_propagated_clock [all_clocks]
define_scene ${mode}_$corner -mode $mode -liberty $libs -spef $corner
set_cmd_units -time ns

# Outputs left open (adder CON and SN pins, unused ports) have no parasitics, so only a
# driver with a load counts against the file.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
    fail "unparsed parasitic annotation: [lindex [split $text \n] 0]"
}
set missing 0
foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pattern [string map {[ \\[ ] \\]} $name]
    set driver [get_pins -quiet $pattern]
    if {![llength $driver]} { set driver [get_ports -quiet $pattern] }
    if {![llength $driver]} { fail "unparsed driver in the parasitic annotation: $name" }
    set net [get_property $driver net]
    if {$net ne "NULL" && [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { incr missing }
}
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "unparsed parasitic annotation: [lindex [split $text \n] 0]"
}
if {$missing + $partial > 0} {
    fail "$missing loaded drivers without parasitics and $partial in part, $spef does not fit $database"
}
puts "PARASITICS $unannotated drivers without parasitics, none with a load"

set macro_added 0.0
set macro_count {}
foreach macro $macro_cells {
    set count [llength [get_cells -quiet -hierarchical -filter "ref_name == $macro"]]
    if {!$count} { fail "no $macro in $database" }
    dict set macro_count $macro $count
    set macro_added [expr {$macro_added + $count * $macro_mw($macro)}]
}

# POWER FIGURES
proc power_figures {} {
    with_output_to_variable text {report_power -digits 4}
    say $text
    with_output_to_variable json {report_power -digits 6 -format json}
    foreach group {Total Clock Macro} {
        if {![regexp [format {"%s": \{([^\}]*)\}} $group] $json -> body]} {
            fail "no $group group in the power report"
        }
        foreach kind {internal switching leakage total} {
            if {![regexp "\"$kind\": (\[-0-9.eE+\]+)" $body -> value] || ![string is double -strict $value]} {
                fail "no $kind power of $group in the power report"
            }
            set watts($group,$kind) $value
        }
    }
    if {$watts(Total,total) <= 0} { fail "total power is $watts(Total,total) W" }
    say [format "FIGURE total_mw %.3f" [expr {1e3 * $watts(Total,total)}]]
    say [format "FIGURE internal_mw %.3f" [expr {1e3 * $watts(Total,internal)}]]
    say [format "FIGURE switching_mw %.3f" [expr {1e3 * $watts(Total,switching)}]]
    say [format "FIGURE leakage_mw %.3f" [expr {1e3 * $watts(Total,leakage)}]]
    say "NOTE the clock figure is the clock network (tree buffers, clock gates, the mux), register clock pins count as sequential"
    say [format "FIGURE clock_mw %.3f" [expr {1e3 * $watts(Clock,total)}]]
    say [format "FIGURE clock_share_pct %.1f" [expr {100.0 * $watts(Clock,total) / $watts(Total,total)}]]
    say [format "FIGURE macro_timer_mw %.3f" [expr {1e3 * $watts(Macro,total)}]]
    dict for {macro count} $::macro_count {
        say "NOTE $count $macro at $::macro_mw($macro) mW each are added to the timer's figure, which has only their Liberty power"
    }
    say [format "FIGURE macro_added_mw %.3f" $::macro_added]
    say [format "FIGURE total_with_macros_mw %.3f" [expr {1e3 * $watts(Total,total) + $::macro_added}]]
}

proc close_report {} {
    say "POWER DONE"
    close $::report
    unset ::report
}

# Pins that the timer drives as clocks, with their activity in transitions per ns.
# Under the design-wide setting every other pin takes that setting, and a clock that
# case analysis stops is no clock any more.
proc clock_pins {} {
    set found {}
    foreach pin [get_pins -hierarchical *] {
        lassign [get_property $pin activity] density duty origin
        if {$origin eq "clock"} { dict set found $pin [list [expr {1e-9 * $density}] $duty] }
    }
    return $found
}

# CLOCKS OF THE MODE
# PLL A is stopped in mode N once STATUS shows the mode, so its pin is held low there.
# PLL B keeps running in mode W, as the constraints and the workload run have it.
if {$mode eq "n"} { set_case_analysis 0 [get_ports clk_pll_a] }
set_power_activity -global -activity 0 -duty 0.5
set clocked [clock_pins]
set constant {}
foreach pin [get_pins -hierarchical *] {
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} { dict set constant $pin $value }
}
puts "CLOCK PINS [dict size $clocked], [dict size $constant] pins held constant"
if {![dict size $clocked]} { fail "no clock pin in mode $mode" }

# NO DATA, LANES ENABLED
open_report nodata
say "NOTE every data pin and input port holds still (activity 0, duty 0.5), clocks run at the mode's periods through open lane gates"
say "NOTE the macros' Liberty charges each clock edge whether or not the macro is enabled"
if {$mode eq "n"} { say "NOTE clk_pll_a is held low, PLL A stopped" }
power_figures
close_report

# WORKLOAD
# The activity of the mode's own workload run is given to every pin of the net of the
# same name. Clock pins keep the timer's clock.
set stream [open $saif]
set scope {}
set duration ""
set timescale ""
set saif_nets {}
while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\((SAIFILE|NET)$} $line -> word]} {
        lappend scope $word
    } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
        lappend scope $name
    } elseif {$line eq ")"} {
        set scope [lrange $scope 0 end-1]
    } elseif {[regexp {^\(DURATION ([0-9.]+)\)$} $line -> duration]} {
    } elseif {[regexp {^\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)$} $line -> number unit]} {
        set timescale [expr {$number * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
    } elseif {$scope eq {SAIFILE marshfield_dfe_tb dut NET}} {
        if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)} $line -> name t0 t1 tx toggles]} {
            close $stream
            fail "unparsed activity line: $line"
        }
        dict set saif_nets [string map {\\ {}} $name] [list $t1 $toggles]
    }
}
close $stream
if {$duration eq "" || $duration <= 0 || $timescale eq ""} { fail "no duration or time scale in $saif" }
if {![dict size $saif_nets]} { fail "no net under marshfield_dfe_tb/dut in $saif" }
set span_ns [expr {$duration * $timescale}]

# The run must be one of this mode: its PLL and its core clock at the periods of the
# constraints, core_clk seen at clk_core_out.
proc run_period {port} {
    if {![dict exists $::saif_nets $port]} { fail "no $port in $::saif" }
    set toggles [lindex [dict get $::saif_nets $port] 1]
    if {!$toggles} { fail "$port never toggles in $::saif" }
    return [expr {2.0 * $::span_ns / $toggles}]
}
set pll [dict get {w pll_a n pll_b} $mode]
set periods {}
foreach {port clock} [list clk_$pll $pll clk_core_out core_clk] {
    set constrained [get_property [get_clocks $clock] period]
    set measured [run_period $port]
    if {abs($measured - $constrained) > 0.01 * $constrained} {
        fail "the activity run has $port at $measured ns, $clock of mode $mode is $constrained ns"
    }
    lappend periods [format "%s %.3f ns (%s %.3f ns)" $port $measured $clock $constrained]
}

# Without the design-wide setting the timer carries clock activity through the clock
# gates and the mux as if they were logic, and with it the setting hides every pin
# annotation. So clock pins get the activity read above as annotations of their own,
# and pins held by case analysis get none of their net's. A port counts only where its
# net reaches some other pin.
unset_power_activity -global
dict for {pin activity} $clocked {
    lassign $activity density duty
    set_power_activity -pins $pin -density $density -duty $duty
}
dict for {pin value} $constant {
    set_power_activity -pins $pin -density 0 -duty $value
}
set matched 0
dict for {name activity} $saif_nets {
    lassign $activity t1 toggles
    set density [expr {$toggles / $span_ns}]
    set duty [expr {double($t1) / $duration}]
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $name]
    set net [get_nets -quiet $pattern]
    if {[llength $net] != 1} continue
    incr matched
    set pins {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![dict exists $clocked $pin] && ![dict exists $constant $pin]} { lappend pins $pin }
    }
    if {![llength $pins]} continue
    set_power_activity -pins $pins -density $density -duty $duty
    set port [get_ports -quiet $pattern]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
        set_power_activity -input_ports $port -density $density -duty $duty
    }
}

set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated }
}
set annotated_pct [expr {100.0 * $annotated / $pins}]
set matched_pct [expr {100.0 * $matched / [dict size $saif_nets]}]

open_report workload
say [format "NOTE activity of %s over %.1f ns, %d of %d nets found in the netlist (%.1f%%)" \
    $saif $span_ns $matched [dict size $saif_nets] $matched_pct]
say [format "NOTE %d of %d pins annotated (%.1f%%), clock pins from the constraints of mode %s" \
    $annotated $pins $annotated_pct $mode]
say "NOTE the run is zero-delay, so glitches are not counted"
say "NOTE the run's clocks: [join $periods {, }]"
if {$mode eq "n"} { say "NOTE clk_pll_a is held low, PLL A stopped" }
if {$matched_pct < 99.0 || $annotated_pct < 95.0} {
    fail "the activity covers too little of the netlist, [format %.1f $matched_pct]% of nets found and [format %.1f $annotated_pct]% of pins annotated"
}
power_figures
say [format "FIGURE annotated_pct %.1f" $annotated_pct]
close_report

# IDLE, LANES DISABLED
# The design-wide setting wins over the annotation, so every data pin holds still again.
# Each lane's datapath and aligner gates are held closed at their enables.
set_power_activity -global -activity 0 -duty 0.5
set enables [get_pins -of_objects [get_cells {g_lane[*].u_lane.u_datapath_gate.u_gate g_lane[*].u_lane.u_aligner_gate.u_gate}] \
    -filter "name == ENA"]
set_case_analysis 0 $enables
set gated [clock_pins]
open_report idle
say "NOTE every data pin and input port holds still (activity 0, duty 0.5), [llength $enables] lane clock gate enables held low"
say "NOTE [expr {[dict size $clocked] - [dict size $gated]}] of [dict size $clocked] clock pins stopped by the closed gates"
if {$mode eq "n"} { say "NOTE clk_pll_a is held low, PLL A stopped" }
if {[llength $enables] != 2 * $::env(LANES) || [dict size $gated] >= [dict size $clocked]} {
    fail "the lane gates did not close: [llength $enables] enables, [dict size $gated] clock pins left of [dict size $clocked]"
}
power_figures
close_report
puts "POWER SESSION DONE"
