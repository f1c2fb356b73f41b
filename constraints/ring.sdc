# register ring, its reset and bist status, against ring_clk at its pad
set ring_inputs [get_ports {ring_in ring_rst_n}]
set_input_delay -clock ring_clk -max 40.0 $ring_inputs
set_input_delay -clock ring_clk -min 0.0 $ring_inputs

set ring_outputs [get_ports {ring_out bist_done bist_fail}]
set_output_delay -clock ring_clk -max 45.0 $ring_outputs
set_output_delay -clock ring_clk -min 0.0 $ring_outputs
