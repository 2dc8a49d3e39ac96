# FFT PORT
# 65% of the core period on the FFT engine's side.
set fft_budget [expr {0.65 * $period(core_clk)}]
set fft_inputs [get_ports {fft_ready* fft_ta_valid fft_ta_data*}]
set fft_outputs [get_ports {fft_valid* fft_symbol* fft_data*}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $fft_budget $fft_inputs
set_input_delay {*}$outside -min 0 $fft_inputs
set_output_delay {*}$outside -max $fft_budget $fft_outputs
set_output_delay {*}$outside -min 0 $fft_outputs
