source scripts/handoff_session.tcl
set role $::env(HANDOFF_ROLE)
set out $::env(HANDOFF_OUT)
set sdc $::env(HANDOFF_SDC)

# DESIGN
# The block itself, or a top that holds the block as its timing model.
switch $role {
    project -
    standalone {
        read_block
        read_constraints $sdc [expr {$role eq "standalone"}]
    }
    model {
        read_liberty $::env(HANDOFF_MODEL)
        read_verilog $::env(HANDOFF_TOP)
        link_design marshfield_dfe_top
        read_sdc $sdc
    }
    default { error "role $role is not one of project standalone model" }
}
set report [open $out.tsv w]

# WORST SLACKS
foreach {side flag} {setup -max hold -min} {
    with_output_to_variable text [list report_worst_slack $flag -digits 4]
    if {![regexp {worst slack \S+ (\S+)} $text -> slack]} { error "no worst $side slack in: $text" }
    puts $report "worst\t$side\t$slack"
}

# PORT SLACKS
# The slack at a port is the worst of every path through it, inputs and outputs alike.
foreach port [get_ports *] {
    set name [get_full_name $port]
    puts $report "port\t$name\t[get_property $port direction]\t[get_property $port slack_max]\t[get_property $port slack_min]"
}

# FORWARDED CLOCK
set port [get_ports clk_core_out]
puts $report "arrival\tclk_core_out\t[get_property $port arrival_max_rise]\t[get_property $port arrival_min_rise]"

# REFERENCE PINS
# The register clock arrival of every reference pin that the port budgets name, read
# from the constraints as the timer holds them.
if {$role ne "model"} {
    write_sdc -no_timestamp -digits 6 $out.sdc
    set written [open $out.sdc]
    set pins {}
    foreach {match pin} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]*)\}\]} [read $written]] {
        dict set pins $pin 1
    }
    close $written
    foreach pin [dict keys $pins] {
        set object [get_pins $pin]
        puts $report "reference\t$pin\t[get_property $object arrival_max_rise]\t[get_property $object arrival_min_rise]"
    }
}
close $report
puts "TIMING $role $corner written"
