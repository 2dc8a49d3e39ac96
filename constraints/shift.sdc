# MODE SHIFT
set here [file dirname [info script]]

# CLOCKS
# pll_a and pll_b stay on for the mux leg flops, which are not scanned.
array set period {scan_clk 10000 core_clk 10000 pll_a 709 pll_b 1356}
array set setup_uncertainty {scan_clk 300 core_clk 300 clk_core_out 300 pll_a 21.3 pll_b 40.7}
create_clock -name scan_clk -period $period(scan_clk) [get_ports clk_scan]
create_clock -name pll_a -period $period(pll_a) [get_ports clk_pll_a]
create_clock -name pll_b -period $period(pll_b) [get_ports clk_pll_b]
source $here/clock_mux.sdc
create_generated_clock -name core_clk -source [get_ports clk_scan] -master_clock scan_clk \
    -divide_by 1 -combinational $merge_out
create_generated_clock -name clk_core_out -source $merge_out -master_clock core_clk \
    -divide_by 1 -combinational [get_ports clk_core_out]
foreach clock {scan_clk core_clk clk_core_out pll_a pll_b} {
    set_clock_uncertainty -setup $setup_uncertainty($clock) [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# CASE ANALYSIS
# Test clock muxes on scan_clk, reset synchronizers released.
set_case_analysis 1 [get_ports test_mode]
# Scan flops shift and the lane clock gates are held open.
set_case_analysis 1 [get_ports scan_en]
# Core on scan_clk: both PLL legs are held off at their gate enables.
set_case_analysis 0 [get_pins -of_objects [concat $leg_gate_a $leg_gate_b] -filter "name == ENA"]
# The tester holds the deframer and register port clocks low, as their test muxes pass scan_clk.
set_case_analysis 0 [get_ports {clk_dfr clk_cfg}]

source $here/environment.sdc
source /opt/signoff/sdc.tcl

# TEST PORTS
# The tester drives and samples every port at a fifth of the scan period, the FFT
# port against the core tree that it meets.
set outside [at_mean_arrival scan_clk]
set test_inputs [get_ports -filter "direction == input" {scan_in* dfr_* cfg_*}]
set test_outputs [get_ports {scan_out* cfg_ack cfg_rdata*}]
set_input_delay {*}$outside -max 2000 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 2000 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs
set outside [at_mean_arrival core_clk]
set fft_inputs [get_ports {fft_ready* fft_ta_valid fft_ta_data*}]
set fft_outputs [get_ports {fft_valid* fft_symbol* fft_data*}]
set_input_delay {*}$outside -max 2000 $fft_inputs
set_input_delay {*}$outside -min 0 $fft_inputs
set_output_delay {*}$outside -max 2000 $fft_outputs
set_output_delay {*}$outside -min 0 $fft_outputs

# RESET PORTS
set_input_delay -clock core_clk 0 [get_ports rst_core_n]
set_input_delay -clock scan_clk 0 [get_ports {rst_dfr_n rst_cfg_n}]
# rst_core_n also clears the pll_a leg, the fastest clock that it reaches.
set_max_delay -ignore_clock_latency 709 -from [get_ports rst_core_n]
# Asynchronous assertion has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_core_n]
# The other two resets reach scan_clk flops only.
set_max_delay -ignore_clock_latency $period(scan_clk) -from [get_ports {rst_dfr_n rst_cfg_n}]
# Asynchronous assertion has no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_dfr_n rst_cfg_n}]

# CROSSING BOUNDS
# The mux select and the scan leg's gate status enter each PLL leg through its two-stage
# synchronizer, bounded to the leg's period.
set_max_delay -ignore_clock_latency 709 -from [get_clocks {scan_clk core_clk}] -to [get_clocks pll_a]
# Same crossing, no phase relation for hold.
set_false_path -hold -from [get_clocks {scan_clk core_clk}] -to [get_clocks pll_a]
# The mux select and the scan leg's gate status into the pll_b leg.
set_max_delay -ignore_clock_latency 1356 -from [get_clocks {scan_clk core_clk}] -to [get_clocks pll_b]
# Same crossing, no phase relation for hold.
set_false_path -hold -from [get_clocks {scan_clk core_clk}] -to [get_clocks pll_b]
# Each PLL leg's gate status into the scan leg.
set_max_delay -ignore_clock_latency 709 -from [get_clocks pll_a] -to [get_clocks scan_clk]
# Same crossing, no phase relation for hold.
set_false_path -hold -from [get_clocks pll_a] -to [get_clocks scan_clk]
# The pll_b leg's gate status into the scan leg.
set_max_delay -ignore_clock_latency 1356 -from [get_clocks pll_b] -to [get_clocks scan_clk]
# Same crossing, no phase relation for hold.
set_false_path -hold -from [get_clocks pll_b] -to [get_clocks scan_clk]
# Each PLL leg sees the other's gate status through a two-stage synchronizer.
set_max_delay -ignore_clock_latency 709 -from [get_clocks pll_a] -to [get_clocks pll_b]
# Same crossing, no phase relation for hold.
set_false_path -hold -from [get_clocks pll_a] -to [get_clocks pll_b]
# The pll_b leg's gate status into the pll_a leg.
set_max_delay -ignore_clock_latency 709 -from [get_clocks pll_b] -to [get_clocks pll_a]
# Same crossing, no phase relation for hold.
set_false_path -hold -from [get_clocks pll_b] -to [get_clocks pll_a]
