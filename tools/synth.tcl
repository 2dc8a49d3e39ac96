# Synthesis of marshfield_dfe for the ASAP7 slow corner

set top marshfield_dfe
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 4}]
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
file mkdir $out

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# LIBRARIES
# Flops, clock gates and clock buffers come from RVT, logic from every flavor.
# The macros go last because the first file sets the time unit.
foreach vt {R L SL} {
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $libs/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz] 0]
    }
}
read_liberty $libs/fakeregfile_64x64.lib
read_liberty $libs/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram_256x64.lef

# CELL CHOICE
# DFFHQx4 and DFFLQx4 have no scan twin, so every register maps to DFFHQN and the
# scan stage can swap it for SDFH in place. The small xp and x1p sizes are allowed
# for area, as in the layout's repair, but the delay cells are left to hold repair.
set_dont_use {*DFFHQx4* *DFFLQx4* SDF* ICG* DHL* DLL* HB*xp67*}

# Leakage weight of the fast flavors, which holds SLVT under the Vt plan's share.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# REGISTERS
# Registers that are constant or equal from reset on may go or be joined. The
# equivalence check proves the result against the RTL.
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top -parameter LANES=$lanes {*}$::env(RTL_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Kit cells in the clock paths and the asynchronous flops stay as instantiated.
foreach cell {ICG* DFFASRHQN* NOR3x2_ASAP7_75t_R INVx6_ASAP7_75t_R AND3x1_ASAP7_75t_R AO22x1_ASAP7_75t_R} {
    set_dont_touch [get_cells -hierarchical -filter "ref_name =~ $cell"]
}

# The stages are hints for the equivalence check and leave the netlist unchanged.
synthesize -effort medium -stages $out/stages

# REPORTS
report_results
report_cell_usage -flat
report_checks -path_count 20 -group_path_count 5 -digits 1 > $out/paths.rpt
report_cell_usage -flat > $out/cells.rpt
write_netlist -flat $out/$top.v
