set stage_corners {SS FF}
source [file dirname [info script]]/common.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_scenes
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
# Without -allow_congestion the route stops on overflow.
global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes

# REPAIR ON GLOBAL ROUTES
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
# Hold repair may use the kit's delay cells, which the other repairs keep out with
# the small sizes, so that a hold fix takes one cell where it took several buffers.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
pad_hold_ends $hold_pad_cell 2
detailed_placement
check_placement
global_route -congestion_report_file $build/route_congestion.rpt
estimate_parasitics -global_routing
report_scenes
write_db $build/groute.odb

# DETAILED ROUTE
# ASAP7's technology LEF has no antenna rules, so the router's antenna step has
# nothing to cure here.
detailed_route -output_drc $build/route_drc.rpt -verbose 1
write_db $build/droute.odb

# REPAIR ON EXTRACTED WIRES
set_extraction_rules_file $platform/rcx_patterns.rules
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -output_drc $build/route_drc.rpt]
report_scenes
write_db $build/route.odb
