# MODE N
set core_master pll_b
set here [file dirname [info script]]
source $here/clocks.sdc

# CASE ANALYSIS
# Functional operation, test clock muxes on their own clocks.
set_case_analysis 0 [get_ports test_mode]
# The modem ties the scan clock and scan inputs low outside test.
set_case_analysis 0 [get_ports {clk_scan scan_in*}]
# The layout flow leaves scan_en free so that repair also sees the shift paths.
if {![info exists scan_en_free]} { set_case_analysis 0 [get_ports scan_en] }
# Core on pll_b: the pll_a and scan legs are held off at their gate enables.
set_case_analysis 0 [get_pins -of_objects [concat $leg_gate_a $leg_gate_scan] -filter "name == ENA"]

source $here/environment.sdc
source /opt/signoff/sdc.tcl
source $here/deframer.sdc
source $here/fft.sdc
source $here/register_port.sdc
source $here/resets.sdc
source $here/crossings.sdc
