# DRIVERS
# Every input is driven by a BUFx4 of the neighbouring block, and every clock by the
# BUFx8 that ends the modem's clock spine.
set data_inputs [get_ports -filter "direction == input" {dfr_* fft_* cfg_* rst_* scan_* test_mode}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" clk_*]

# LOADS
# An output sees the input of a BUFx4 and about 50 um of M4 and M5 at the top, 10 fF.
set_load 10 [all_outputs]

# DERATES
# The macros have only a typical view, so they get 10% in place of the cells' 5%.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
