set stage_corners {SS FF}
source [file dirname [info script]]/common.tcl
read_db $build/cts_tree.odb

# SCENES
# Port delays now follow the tree's mean arrival. Repair sees the three modes at both
# corners at once, so a hold buffer added for one mode is timed in the others too.
set ::clock_tree_built 1
read_scenes
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# REPAIR
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
# Hold repair may use the kit's delay cells, which the other repairs keep out with
# the small sizes, so that a hold fix takes one cell where it took several buffers.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells
pad_hold_ends $hold_pad_cell 4
repair_timing -setup -setup_margin $setup_margin
pad_hold_ends $hold_pad_cell 2
detailed_placement
check_placement
estimate_parasitics -placement

# REPORT
report_scenes
report_design_area
write_stage cts
