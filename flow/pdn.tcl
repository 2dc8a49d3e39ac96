source [file dirname [info script]]/common.tcl
read_stage floorplan

# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 and M8 both run across, so the M7 straps carry the grid from the lower straps to
# M8 and M9, where the modem top joins the block.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
    set strap [set [string tolower $layer]_strap]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the via arrays inside the kit's V6, V7 and V8 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRID
# The macros' supply pins run across on M4, so dense M5 straps over each macro take
# them up to the M6 straps of the core grid. The grid keeps no halo, so that the core
# straps still reach the rails of the rows next to the macro.
define_pdn_grid -name macros -macro -cells [join $macro_cells |] -voltage_domains CORE -halo 0
add_pdn_stripe -grid macros -layer M5 -width [dict get $macro_m5_strap width] \
    -spacing [dict get $macro_m5_strap spacing] -pitch [dict get $macro_m5_strap pitch] \
    -offset [dict get $macro_m5_strap offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# CHECKS
check_power_grid -net VDD -floorplanning -error_file $build/pdn_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $build/pdn_vss.rpt
write_stage pdn
