source [file dirname [info script]]/common.tcl
read_stage placed
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK TREES
# Clock wires are estimated on M5, where the branches run, in place of the platform's
# mean value, which is about three times M5's resistance. Gates in the clock network
# are not copied, so that the mux keeps its one merge gate and each branch one gate.
set_wire_rc -clock -layer $cts_wire_layer
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -no_gate_clones \
    -max_skew $cts_max_skew -apply_ndr none
estimate_parasitics -placement

# SCAN LEG
# The scan clock is held off in the mode that the trees are built in, so its leg flops
# in the mux get no tree. One buffer drives their clock pins, for a sharp edge.
set scan_leg_pins [get_pins -of_objects [get_cells {u_clock_mux.g_leg\[2\].*}] \
    -filter "direction == input && (name == CLK || name == A)"]
set scan_leg_pins [lmap pin $scan_leg_pins {
    if {[get_name [get_nets -of_objects $pin]] ne [get_name [get_nets -of_objects [get_ports clk_scan]]]} continue
    set pin
}]
# The buffer's loads include the scan leg's gate, which repair may not touch, so the
# gate is released for the insertion alone.
set scan_gate [[ord::get_db_block] findInst {u_clock_mux.g_leg[2].u_gate.u_gate}]
$scan_gate setDoNotTouch 0
insert_buffer -buffer_cell $scan_leg_buffer -load_pins $scan_leg_pins -buffer_name scan_leg_clock -net_name scan_leg_clock
$scan_gate setDoNotTouch 1
puts "TREE scan leg: one buffer drives [llength $scan_leg_pins] clock pins"

# TRUNK RULE
# The root net of each tree and the nets of the buffers that it drives run at double
# spacing and at the next width that the kit's width table allows above the minimum,
# since twice the minimum is not in the table.
create_ndr -name clock_trunk -width $trunk_width -spacing *2
set block [ord::get_db_block]
set trunk_nets {}
foreach root {u_clock_mux.u_merge.u_merge u_dfr_clock_mux.u_select u_cfg_clock_mux.u_select} {
    set root_net [[[$block findInst $root] findITerm Y] getNet]
    lappend trunk_nets $root_net
    foreach iterm [$root_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] eq "INPUT" && [regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend trunk_nets [[$inst findITerm Y] getNet]
        }
    }
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "TREE [llength $trunk_nets] trunk nets on the trunk rule"

# FORWARDED CLOCK
# The FFT engine runs on clk_core_out and times the FFT port against it, so the port's
# edge is aimed at the mean edge of the FFT port flops. Its buffer is a leaf of the core
# tree and comes out a leaf stage late, so it is moved up the tree one driver at a time
# while it is late, and buffers then go in ahead of it while it is early.
proc core_clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -digits 2 $pin]
    if {![regexp {\(core_clk \^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no core_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

set fft_ports [get_ports {fft_valid* fft_symbol* fft_data* fft_ready* fft_ta_valid fft_ta_data*}]
set port_ends [concat \
    [get_fanin -to [get_ports {fft_valid* fft_symbol* fft_data*}] -flat -startpoints_only] \
    [get_fanout -from [get_ports {fft_ready* fft_ta_valid fft_ta_data*}] -flat -endpoints_only]]
set port_flops {}
foreach pin $port_ends {
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property $cell ref_name]]} continue
    lappend port_flops [get_full_name [get_pins -of_objects $cell -filter "name == CLK"]]
}
set port_flops [lsort -unique $port_flops]
set flop_arrivals [lmap pin $port_flops { core_clock_arrival [get_pins $pin] }]
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
set out_net [[$block findBTerm clk_core_out] getNet]
foreach iterm [$out_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { set clock_out [[$iterm getInst] getName] }
}
set out_port [get_pins $clock_out/Y]
set moves 0
while {[core_clock_arrival $out_port] > $flop_mean + $clock_out_tolerance && $moves < 4} {
    set out_input [[$block findInst $clock_out] findITerm A]
    set leaf_net [$out_input getNet]
    set driver ""
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    $out_input disconnect
    $out_input connect [[$driver findITerm A] getNet]
    # A leaf buffer left without loads is removed.
    if {[llength [$leaf_net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $leaf_net
    }
    incr moves
    estimate_parasitics -placement
}
set delays 0
while {[core_clock_arrival $out_port] < $flop_mean - $clock_out_tolerance && $delays < 24} {
    insert_buffer -buffer_cell $clock_out_delay_cell -load_pins [get_pins $clock_out/A] \
        -buffer_name clock_out_delay -net_name clock_out_delay
    incr delays
    estimate_parasitics -placement
}
puts [format "TREE clk_core_out %.1f ps after %d moves up the tree and %d delay buffers, FFT port flops %.1f ps mean over %d" \
    [core_clock_arrival $out_port] $moves $delays $flop_mean [llength $port_flops]]

# TREES UNDER THE SCAN CLOCK
# In shift the scan clock drives all three trees, so the deframer and register-port
# trees are brought up to the core tree's latency under the shift constraints, by
# buffers at their roots, and shift then needs no hold buffers between trees. The
# core tree's latency is taken at the FFT port flops, each of the others' at all of
# its register and macro pins. The shift mode replaces the flow's constraints in this
# session, which ends with legalization alone.
proc clock_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 2 $pin]
    if {![regexp "\\($clock \\^\\)\\s+r\\s+(\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no $clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc mean_arrival {pins clock} {
    set arrivals [lmap pin $pins { clock_arrival [get_pins $pin] $clock }]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set tree_pins {}
foreach clock {dfr_clk cfg_clk} {
    dict set tree_pins $clock [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] { get_full_name $pin }]
}
read_sdc -mode shift constraints/shift.sdc
set_propagated_clock [all_clocks]

# The scan clock's net from its pin to the scan leg and the two test muxes is no
# clock net in mode w, so the estimate would give it the signal wire values, about
# 1.7 times M5's resistance over some 200 um. The router takes it as a clock, so it
# is marked as one here.
[[$block findBTerm clk_scan] getNet] setSigType CLOCK
estimate_parasitics -placement
set core_mean [mean_arrival $port_flops core_clk]
foreach {clock root} {dfr_clk u_dfr_clock_mux.u_select cfg_clk u_cfg_clock_mux.u_select} {
    set root_net [get_nets -of_objects [get_pins $root/Y]]
    set pins [dict get $tree_pins $clock]
    set added 0
    while {[mean_arrival $pins scan_clk] < $core_mean + $tree_lead - $tree_tolerance && $added < 24} {
        insert_buffer -buffer_cell $tree_delay_cell -net $root_net \
            -buffer_name ${clock}_delay -net_name ${clock}_delay
        incr added
        estimate_parasitics -placement
    }
    puts [format "TREE %s tree %.1f ps mean under scan_clk after %d delay buffers, core tree %.1f ps at the FFT port flops" \
        $clock [mean_arrival $pins scan_clk] $added $core_mean]
}

# LEGALIZATION
detailed_placement
check_placement
estimate_parasitics -placement

# REPORT
report_clock_latency -digits 1
write_stage cts_tree
