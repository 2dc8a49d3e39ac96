source scripts/handoff_session.tcl
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
read_block
read_constraints $::env(HANDOFF_SDC) 1

# TIMING MODEL
write_timing_model -library_name marshfield_dfe_${mode}_$corner -cell_name marshfield_dfe $out.lib

# COMMON PATH CREDIT
# A Liberty model cannot remove the pessimism of the clock path that a port's launch and
# capture share, so a port timed against clk_core_out would lose that credit at the top.
# Each port's slacks with and without the credit go to the post-processing script.
set ports [get_ports *]
set with_credit {}
foreach port $ports {
    lappend with_credit [list [get_property $port slack_max] [get_property $port slack_min]]
}
set sta_crpr_enabled 0
set credits [open $out.credit.tsv w]
foreach port $ports slacks $with_credit {
    puts $credits [join [list [get_full_name $port] {*}$slacks [get_property $port slack_max] [get_property $port slack_min]] \t]
}
close $credits
set sta_crpr_enabled 1

# The resets are bounded from the port with the clock latency ignored, which the model
# cannot say, and their arcs would count the capture tree. A second model with ideal
# clocks gives those pins arcs without it, and the post-processing script takes them.
unset_propagated_clock [all_clocks]
write_timing_model -library_name marshfield_dfe_${mode}_$corner -cell_name marshfield_dfe $out.ideal.lib

# AREA AND LEAKAGE
# The model's area is the block's outline, and its leakage the whole block's at this
# corner. The post-processing script writes both into the cell.
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set area [expr {double([$die dx]) * [$die dy] / $micron / $micron}]
with_output_to_variable power [list report_power -digits 6]
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power -> internal switching leakage total]} {
    error "no total line in the power report"
}
set figures [open $out.figures w]
puts $figures "area_um2 $area"
puts $figures "leakage_w $leakage"
close $figures
puts "MODEL $mode $corner area $area leakage $leakage"
