# REGISTER PORT
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set outside [at_mean_arrival cfg_clk]
set_input_delay {*}$outside -max 2500 $cfg_inputs
set_input_delay {*}$outside -min 0 $cfg_inputs
set_output_delay {*}$outside -max 2500 $cfg_outputs
set_output_delay {*}$outside -min 0 $cfg_outputs
