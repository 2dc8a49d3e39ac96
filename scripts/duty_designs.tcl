# DESIGNS OF THE PLL A PATH FOR THE DUTY CYCLE
# Each design is a chain from a clock port to the net that the core tree's root buffer
# takes, timed alone at one corner. A stage is a cell, its clock pin, what its
# other inputs see (1, 0, or the clock itself) and the wire load on its output in fF.
# Loads are those read on the release 1.1 layout: 3.4 fF after the pin buffer, 0.6 fF
# between the leg gate and the merge gate, 13 fF from the merge gate to the root buffer,
# whose input is the last load of every chain.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(DUTY_CORNER)
set out $::env(DUTY_OUT)

foreach vt {SLVT LVT RVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
}

set pin_buffer {BUFx16f_SL A 1 3.0}
set designs [dict create]
set gate {ICGx3_L CLK gate 0.5}
set or3 {OR3x4_SL A 0 11.0}
set nor3_inverter [list {NOR3x2_SL A 0 0.6} {INVx6_SL A 1 11.0}]
dict set designs release_1_1 [list $pin_buffer $gate $or3]
dict set designs a_nor3_inverter [list $pin_buffer $gate {*}$nor3_inverter]
dict set designs a_inverted_legs_nand3 [list $pin_buffer $gate {INVx2_SL A 1 0.5} {NAND3x1_SL A 1 11.0}]
dict set designs b_one_and4x2_r [list $pin_buffer {AND4x2_R A 1 0.5} $gate $or3]
dict set designs b_two_and4x2_r [list $pin_buffer {AND4x2_R A 1 0.5} {AND4x2_R A 1 0.5} $gate $or3]
dict set designs built_and3x1_l_trim [list $pin_buffer $gate {AND3x1_L A 1 0.3} {*}$nor3_inverter]
dict set designs built_and4x1_sl_trim [list $pin_buffer $gate {AND4x1_SL A 1 0.3} {*}$nor3_inverter]
dict set designs built_and3x1_sl_trim [list $pin_buffer $gate {AND3x1_SL A 1 0.3} {*}$nor3_inverter]
dict set designs scan_leg_release_1_1 [list {BUFx4_SL A 1 3.0} {ICGx1_R CLK gate 0.5} {OR3x4_SL C 0 11.0}]
dict set designs scan_leg_built [list {BUFx4_SL A 1 3.0} {ICGx3_SL CLK gate 0.5} {NOR3x2_SL C 0 0.6} {INVx6_SL A 1 11.0}]

# A chain of single stages, for the tree's own cells at tree loads.
foreach cell {BUFx4_SL BUFx6f_SL BUFx8_SL BUFx10_SL BUFx12_SL BUFx12f_SL BUFx16f_SL BUFx24_SL BUFx4_L BUFx12f_L BUFx4_R BUFx12f_R} {
    dict set designs tree_$cell [list [list BUFx8_SL A 1 3.0] [list $cell A 1 20.0] {BUFx8_SL A 1 3.0}]
}
foreach cell {CKINVDCx10_SL CKINVDCx16_SL INVx8_SL INVx13_SL} {
    dict set designs tree_pair_$cell [list [list BUFx8_SL A 1 3.0] [list $cell A 1 20.0] [list $cell A 1 20.0] {BUFx8_SL A 1 3.0}]
}

# TEST NETLIST
# A leg gate's enable is tied high and its test pin low. The chain ends on the root
# buffer's input.
set netlist [file rootname $out].v
set file [open $netlist w]
set ports {}
set body {}
dict for {name stages} $designs {
    lappend ports in_$name out_$name
    set previous in_$name
    set index 0
    foreach stage $stages {
        lassign $stage cell pin ties load
        set base [lindex [split $cell _] 0]
        set flavor [lindex [split $cell _] end]
        set master [get_lib_cells */${base}_ASAP7_75t_$flavor]
        set output [get_lib_pins -of_objects $master -filter "direction == output"]
        set output_name [get_property [lindex $output 0] name]
        set connections {}
        foreach lib_pin [get_lib_pins -of_objects $master -filter "direction == input"] {
            set pin_name [get_property $lib_pin name]
            if {$ties eq "gate"} {
                set value [dict get {CLK "" ENA 1'b1 SE 1'b0} $pin_name]
                if {$value eq ""} { set value $previous }
            } elseif {$pin_name eq $pin || $ties eq "in"} {
                set value $previous
            } else {
                set value 1'b$ties
            }
            lappend connections ".$pin_name\($value)"
        }
        set wire w_${name}_$index
        lappend body "  ${base}_ASAP7_75t_$flavor u_${name}_$index ([join $connections {, }], .$output_name\($wire));"
        lappend loads($name) $wire $load
        set previous $wire
        incr index
    }
    lappend body "  BUFx16f_ASAP7_75t_SL u_${name}_root (.A($previous), .Y(out_$name));"
    set last($name) $previous
    set count($name) $index
}
puts $file "module duty_designs ([join [lmap port $ports { string cat [expr {[string match in_* $port] ? "input " : "output "}] $port }] {, }]);"
puts $file [join $body \n]
puts $file "endmodule"
close $file

read_verilog $netlist
link_design duty_designs
set period 709.22
set half [expr {$period / 2.0}]
create_clock -name test -period $period [get_ports in_*]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports in_*]
set_load 2 [get_ports out_*]
dict for {name stages} $designs {
    foreach {wire load} $loads($name) {
        set_load $load [get_nets $wire]
    }
}

# PHASES
# The high phase at every stage's output, the change over the stage, and the rise
# arrival as the insertion that the chain adds.
proc high_phase {rise fall} {
    global period
    set high [expr {fmod($fall - $rise, $period)}]
    if {$high < 0} { set high [expr {$high + $period}] }
    return $high
}

set report [open $out w]
puts $report "design\tstage\tcell\trise_ps\thigh_ps\tadded_ps"
dict for {name stages} $designs {
    set previous $half
    set index 0
    foreach stage $stages {
        set pin [get_pins u_${name}_$index/[get_property [lindex [get_lib_pins -of_objects [get_lib_cells -of_objects [get_cells u_${name}_$index]] -filter "direction == output"] 0] name]]
        set rise [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        # A pin that rises from the port's fall carries the clock inverted.
        if {$rise > $half} {
            set high [expr {$period - [high_phase $rise $fall]}]
            set insertion $fall
        } else {
            set high [high_phase $rise $fall]
            set insertion $rise
        }
        puts $report [format "%s\t%d\t%s\t%.1f\t%.1f\t%+.1f" $name $index [lindex $stage 0] $insertion $high [expr {$high - $previous}]]
        set previous $high
        incr index
    }
    puts [format "DESIGN %s %s: high phase %.1f ps, distortion %+.1f ps, insertion %.1f ps" $corner $name $previous [expr {$previous - $half}] $insertion]
}
close $report
