# RESET PORTS
# The resets are asynchronous. Each is timed from its domain's clock at the pin and
# bounded like a crossing, since its synchronizers and the mux legs see it in
# clocks of their own.
set_input_delay -clock core_clk 0 [get_ports rst_core_n]
set_input_delay -clock dfr_clk 0 [get_ports rst_dfr_n]
set_input_delay -clock cfg_clk 0 [get_ports rst_cfg_n]
# rst_core_n clears the pll_a leg, the fastest clock that it reaches.
set_max_delay -ignore_clock_latency 709 -from [get_ports rst_core_n]
# Asynchronous assertion has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_core_n]
# rst_dfr_n reaches dfr_clk flops only.
set_max_delay -ignore_clock_latency 1562.5 -from [get_ports rst_dfr_n]
# Asynchronous assertion has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_dfr_n]
# rst_cfg_n reaches cfg_clk flops only.
set_max_delay -ignore_clock_latency 5000 -from [get_ports rst_cfg_n]
# Asynchronous assertion has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_cfg_n]
