source [file dirname [info script]]/common.tcl
read_db $build/eco.odb

# FILLERS
filler_placement $filler_cells
global_connect
check_placement

# WIRING CHECKS
# The router counts what is left; extraction is not run in this session, since it
# drops the router's patches from the database.
detailed_route -check_only -output_drc $build/final_drc.rpt
set wiring_faults [check_wiring]

# A router DRC violation or an open net stops the flow here, so CI needs no second
# pass over the routing.
set drc_report $build/final_drc.rpt
source [file dirname [info script]]/../scripts/routing_clean.tcl

# VIEWS
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $physical_cells $build/final.v
report_design_area
