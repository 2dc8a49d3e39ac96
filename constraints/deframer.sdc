# DEFRAMER PORT
# 45% of dfr_clk on the deframer's side.
set outside [at_mean_arrival dfr_clk]
set_input_delay {*}$outside -max 703 [get_ports {dfr_valid* dfr_data*}]
set_input_delay {*}$outside -min 0 [get_ports {dfr_valid* dfr_data*}]
