# FFT PORT
# 65% of the core period on the FFT engine's side, counted from clk_core_out at its
# pin, because the engine runs on that clock.
set fft_budget [expr {0.65 * $period(core_clk)}]
set fft_inputs [get_ports {fft_ready* fft_ta_valid fft_ta_data*}]
set fft_outputs [get_ports {fft_valid* fft_symbol* fft_data*}]
set_input_delay -clock clk_core_out -max $fft_budget $fft_inputs
set_input_delay -clock clk_core_out -min 0 $fft_inputs
set_output_delay -clock clk_core_out -max $fft_budget $fft_outputs
set_output_delay -clock clk_core_out -min 0 $fft_outputs
