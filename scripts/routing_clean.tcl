set drc_lines 0
set report [open $drc_report]
while {[gets $report line] >= 0} {
    if {[string match "violation type*" $line]} {
        incr drc_lines
    }
}
close $report
if {[file size $drc_report] > 0 && $drc_lines == 0} {
    error "routing check: $drc_report is not empty but holds no violation line"
}
if {$drc_lines > 0 || $wiring_faults > 0} {
    error "routing check: $drc_lines router DRC violations, $wiring_faults wiring faults"
}
puts "routing check: no router DRC violation, no wiring fault"
