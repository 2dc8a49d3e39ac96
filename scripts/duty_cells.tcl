# DUTY CYCLE OF CANDIDATE CLOCK CELLS
# Each cell is timed alone, one input switching and the others held at their
# non-controlling value, driving one OR3x4 input as the merge gate's input would see.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(DUTY_CORNER)
set out $::env(DUTY_OUT)

foreach vt {SLVT LVT RVT} {
    foreach group {INVBUF SIMPLE} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
}

# TEST NETLIST
set cells {OR3x4 {A B C} 0 OR3x2 {A B C} 0 AND4x2 {A B C D} 1 AND4x1 {A B C D} 1 AND5x1 {A B C D E} 1 BUFx12f {A} 1}
set flavors {SL L R}
set netlist [file rootname $out].v
set file [open $netlist w]
set outputs {}
set body {}
foreach {cell pins tie} $cells {
    foreach flavor $flavors {
        foreach pin $pins {
            set name ${cell}_${flavor}_$pin
            set connections {}
            foreach other $pins {
                lappend connections ".$other\([expr {$other eq $pin ? "in" : "1'b$tie"}])"
            }
            lappend body "  ${cell}_ASAP7_75t_$flavor u_$name ([join $connections {, }], .Y(w_$name));"
            lappend body "  OR3x4_ASAP7_75t_SL l_$name (.A(w_$name), .B(1'b0), .C(1'b0), .Y(o_$name));"
            lappend outputs "o_$name"
        }
    }
}
puts $file "module duty_cells (input in, output [join $outputs {, }]);"
puts $file [join $body \n]
puts $file "endmodule"
close $file

read_verilog $netlist
link_design duty_cells
create_clock -name test -period 709.22 [get_ports in]
set_input_transition 20 [get_ports in]
set_load 2 [get_ports o_*]

# RISE AND FALL DELAYS
set half [expr {709.22 / 2.0}]
set report [open $out w]
puts $report "cell\tpin\trise_ps\tfall_ps\tfall_minus_rise_ps"
foreach {cell pins tie} $cells {
    foreach flavor $flavors {
        foreach pin $pins {
            set output [get_pins u_${cell}_${flavor}_$pin/Y]
            set rise [get_property $output arrival_max_rise]
            set fall [expr {[get_property $output arrival_max_fall] - $half}]
            puts $report [format "%s\t%s\t%.1f\t%.1f\t%.1f" ${cell}_$flavor $pin $rise $fall [expr {$fall - $rise}]]
        }
    }
}
close $report
