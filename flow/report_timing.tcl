source [file dirname [info script]]/common.tcl

# The stage is timed in a sign-off mode of its own, with the libraries of the slow corner.
read_db $build/$::env(STAGE).odb
if {[info exists ::env(TREE)]} { set ::clock_tree_built 1 }
read_sdc constraints/$::env(MODE).sdc
source $platform/setRC.tcl
if {[info exists ::env(TREE)]} { set_propagated_clock [all_clocks] }
estimate_parasitics -placement

set report $build/$::env(STAGE)_$::env(MODE)
report_worst_slack -max -digits 1 > $report.summary
report_tns -digits 1 >> $report.summary
report_worst_slack -min -digits 1 >> $report.summary
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $report.ends
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1 > $report.paths
report_design_area >> $report.summary

# THRESHOLD FLAVORS
set counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} { dict incr counts $flavor }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set summary [open $report.summary a]
dict for {flavor count} $counts {
    puts $summary [format "flavor %s %d cells %.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
close $summary
