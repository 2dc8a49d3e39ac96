source scripts/handoff_session.tcl
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
read_block
read_constraints constraints/$mode.sdc 0

# EXPANDED CONSTRAINTS
write_sdc -no_timestamp -digits 6 $out.sdc

# REGISTER CLOCK ARRIVALS
# Each register's clock arrival, midway between early and late, as the port budgets
# count from the mean of them. Macros are left out. The composing script picks from
# these one reference pin for every clock that suits all three corners.
# all_registers also returns the registers of a clock generated from this one, so a
# register counts only where this clock alone reaches it.
set sinks [open $out.sinks.tsv w]
foreach clock [all_clocks] {
    if {[get_property $clock is_virtual]} continue
    set name [get_property $clock name]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_cells} continue
        if {[lmap other [get_property $pin clocks] { get_property $other name }] ne [list $name]} continue
        set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        puts $sinks "$name\t[get_full_name $pin]\t$arrival"
    }
}
close $sinks
puts "SDC $mode $corner written"
