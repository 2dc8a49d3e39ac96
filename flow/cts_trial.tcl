source [file dirname [info script]]/common.tcl
read_stage placed
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREE
# Clock wires are estimated on M5, where the trunk and branches run, in place of the
# platform's mean value, which is about three times M5's resistance. Gates in the clock
# network are not copied, so that the mux keeps its one merge gate.
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -no_gate_clones
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
estimate_parasitics -placement
detailed_placement
check_placement

# LATENCY
# The lane 0 egress flops are the registers behind the lane's FFT outputs. The one
# nearest the north-east corner and the lane's SRAM clock pins are reported.
proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 1 $pin]
    if {![regexp {\(core_clk \^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no core_clk arrival at [get_full_name $pin]"
    }
    list $early $late
}

set block [ord::get_db_block]
set lane_outputs [get_ports {fft_valid[0] fft_symbol[0] fft_data[*]}]
set lane_outputs [lmap port $lane_outputs {
    if {[regexp {fft_data\[([0-9]+)\]} [get_name $port] -> bit] && $bit > 31} continue
    set port
}]
set egress {}
foreach pin [get_fanin -to $lane_outputs -flat -startpoints_only] {
    set inst [$block findInst [get_name [get_cells -of_objects $pin]]]
    lassign [$inst getLocation] x y
    lappend egress [list [expr {$x + $y}] [$inst getName]]
}
set north_east [lindex [lsort -integer -index 0 -decreasing $egress] 0 1]
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *lane*0*]
set report [open $build/cts_trial_latency.rpt w]
puts $report "# SS latency from clk_pll_a, early:late in ps, mode w"
puts $report "egress $north_east/CLK [clock_arrival [get_pins $north_east/CLK]]"
foreach sram $srams {
    if {[regexp {lane[^0-9]*([0-9]+)} [get_full_name $sram] -> lane] && $lane == 0} {
        puts $report "sram [get_full_name $sram]/clk [clock_arrival [get_pins -of_objects $sram -filter "name == clk"]]"
    }
}
close $report
report_checks -path_delay max -to [get_pins $north_east/D] -format full_clock_expanded -digits 1 > $build/cts_trial_egress_path.rpt

# REPORT
report_clock_latency -clocks core_clk -digits 1
report_clock_skew -clocks core_clk -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
write_stage cts_trial
