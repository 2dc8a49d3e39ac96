# LIBRARIES
set platform $::env(PLATFORM_DIR)
set vt_flavors {R L SL}
set macro_cells {fakeram_256x64 fakeregfile_64x64}
# Releases of the kit's Liberty files, by cell group
set library_releases {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120}
set dont_use_cells {*DFFHQx4* *DFFLQx4* HB*xp67_ASAP7*}

# FLOORPLAN
set start_utilization 0.62
set frozen_core {162.216 243.270}     ;# um, fixed at RTL freeze from 62% on the frozen netlist
set aspect 1.5                        ;# height over width
set core_margin 2.16                  ;# die edge to core, 8 rows
set south_band 14.04                  ;# shared logic band, 52 rows
set macro_halo 1.08                   ;# rows are cut this far around every macro
set sram_channel 16.2                 ;# between facing SRAMs, 14 um of rows inside the halos
set sram_back_gap 0.27                ;# five sites between the backs of the SRAM pairs
set egress_column 16.2                ;# east of the last SRAM, 14 um of rows inside the halo
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set frozen_pins signoff/release_1_0_pins.def  ;# pins of release 1.0, which release 1.1 keeps
set pin_layer_side M4                 ;# west and east edges
set pin_layer_bottom M5               ;# south edge
set signal_layers M2-M7
set clock_layers M4-M7

# POWER GRID
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.16 pitch 11.264 offset 1.0}
set m8_strap {width 1.6 spacing 1.0 pitch 8.0 offset 1.0}
set m9_strap {width 1.6 spacing 1.0 pitch 8.0 offset 1.0}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.5}
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114

# SCAN
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude {u_clock_mux.* u_core_reset_sync.* u_dfr_reset_sync.* u_cfg_reset_sync.*}
set scan_enable_port scan_en

# PLACEMENT
set place_density 0.70
set port_buffer BUFx4_ASAP7_75t_R
set test_mode_inverter INVx4_ASAP7_75t_R
set clock_out_buffer BUFx8_ASAP7_75t_SL
set setup_margin 5                      ;# ps, the router's timer reads the FFT ready paths about 2 ps better than sign-off
set slew_margin 20                     ;# percent below the Liberty limit, for the slew that extraction adds

# CLOCK MUX
# Masters of the cells on the core clock's path through the mux, chosen by their
# measured edges (Specification, Clock mux duty cycle)
set clock_mux_masters {
    u_clock_mux.g_leg[0].u_gate.u_gate ICGx3_ASAP7_75t_L
    u_clock_mux.g_leg[1].u_gate.u_gate ICGx3_ASAP7_75t_L
    u_clock_mux.g_leg[2].u_gate.u_gate ICGx3_ASAP7_75t_SL
    u_clock_mux.u_trim.u_trim AND3x1_ASAP7_75t_SL
    u_clock_mux.u_merge.u_merge_nor NOR3x2_ASAP7_75t_SL
    u_clock_mux.u_merge.u_merge INVx6_ASAP7_75t_SL
}

# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_root_buffer BUFx16f_ASAP7_75t_SL
set cts_wire_layer M5
set cts_max_skew 20                   ;# ps, against 60 at sign-off
set trunk_width {M4:M5 0.12 M6:M7 0.16}
set scan_leg_buffer BUFx4_ASAP7_75t_SL
set clock_out_delay_cell BUFx4_ASAP7_75t_SL
set clock_out_tolerance 10            ;# ps
set tree_delay_cell BUFx2_ASAP7_75t_R
set tree_tolerance 15                 ;# ps
set tree_lead -10                     ;# ps, small trees' aim past the core tree's estimate

# REPAIR AFTER THE TREE
set hold_margin 10                    ;# ps
set hold_pad_cell BUFx2_ASAP7_75t_R
set hold_delay_cells [lmap size {1 2 3 4} { format HB%dxp67_ASAP7_75t_R $size }]

# TIMING ECO ON THE ROUTED DATABASE
set eco_guard 10                      ;# ps, late paths of mode w at SS within this get SLVT cells
set slew_limit 320                    ;# ps, the Liberty limit on every pin
set eco_slew_guard 40                 ;# ps, drivers of pins within this of the limit get SLVT cells

# FINISHING
set filler_cells [concat {*}[lmap vt $vt_flavors { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set physical_cells [concat $tap_cell $filler_cells]
