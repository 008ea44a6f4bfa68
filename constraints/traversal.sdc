# hit and verdict links
set traversal_inputs [get_ports {hit_valid hit_data[*] vrd_ready}]
set traversal_outputs [get_ports {hit_ready vrd_valid vrd_data[*]}]
set outside [at_mean_arrival core_clk]

set_input_delay {*}$outside -max 500 $traversal_inputs
set_input_delay {*}$outside -min 0 $traversal_inputs
set_output_delay {*}$outside -max 500 $traversal_outputs
set_output_delay {*}$outside -min 0 $traversal_outputs
