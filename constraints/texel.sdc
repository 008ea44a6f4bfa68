# texel request and return links
set texel_inputs [get_ports {tex_req_ready tex_rsp_valid tex_rsp_data[*] tex_rsp_tag[*]}]
set texel_outputs [get_ports {tex_req_valid tex_req_data[*] tex_req_tag[*] tex_rsp_ready}]
set outside [at_mean_arrival core_clk]

set_input_delay {*}$outside -max 640 $texel_inputs
set_input_delay {*}$outside -min 0 $texel_inputs
set_output_delay {*}$outside -max 640 $texel_outputs
set_output_delay {*}$outside -min 0 $texel_outputs
