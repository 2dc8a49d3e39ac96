source [file dirname [info script]]/common.tcl
read_stage pdn

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and flavor, on the same D, CLK and QN
# nets. SE goes to scan_en. Until the chains are stitched, SI reads the flop's own QN,
# which loads QN as a chain will and adds no tie cells. Clock mux legs and reset
# synchronizers keep their flops, since they have an asynchronous clear and are not
# scanned.
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(.*)$} $master -> kind flavor]} continue
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} {
        incr kept
        continue
    }
    set twin [[ord::get_db] findMaster [dict get $scan_swap $kind]_ASAP7_75t_$flavor]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach pin {D CLK QN} {
        [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "SCAN swapped $swapped flops to scan flops, kept $kept"
global_connect

# REPORT
report_design_area
write_stage scan
