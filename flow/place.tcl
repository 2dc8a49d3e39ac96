source [file dirname [info script]]/common.tcl
read_stage scan
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# Ports under case analysis are skipped by buffer_ports, but test_mode does switch.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port [get_ports -filter "direction == input" test_mode] {
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port]
}

# The inverse of test_mode is constant in every mode, so repair never sizes the inverter that
# drives it, and its slew broke the limit where its loads lay far apart.
set block [ord::get_db_block]
foreach port_iterm [[[$block findBTerm test_mode] getNet] getITerms] {
    set buffered [[[$port_iterm getInst] findITerm Y] getNet]
    foreach iterm [$buffered getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match INVx* [[$inst getMaster] getName]]} {
            $inst swapMaster [[ord::get_db] findMaster $test_mode_inverter]
        }
    }
}

# The forwarded clock leaves through its port buffer, made a strong SLVT one. The tree
# builder takes that buffer's input as a sink of the core tree, so clk_core_out is
# balanced with the registers.
foreach iterm [[[$block findBTerm clk_core_out] getNet] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
        [$iterm getInst] swapMaster [[ord::get_db] findMaster $clock_out_buffer]
    }
}

# CLOCK MUX CELLS
# The cells on the core clock's path through the mux take the flavor and size that the
# duty-cycle design chose, and repair leaves them as they are.
foreach {name master} $clock_mux_masters {
    set inst [$block findInst $name]
    set cell [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $cell eq "NULL"} {
        puts "FAIL clock mux cell $name or master $master not found"
        exit 1
    }
    $inst swapMaster $cell
    $inst setDoNotTouch 1
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Chains are stitched by location once the flops have their places.
source [file dirname [info script]]/scan_stitch.tcl
read_sdc constraints/flow.sdc

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design -slew_margin $slew_margin
detailed_placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# REPORT
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
write_stage placed
write_verilog $build/placed.v

# CONGESTION
# A trial global route, not kept, gives the overflow and the congestion map.
global_route -allow_congestion -verbose -congestion_report_file $build/placed_congestion.rpt
