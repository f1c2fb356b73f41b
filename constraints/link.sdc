# input link, against link_clk at its pad
set link_inputs [get_ports {link_in_valid link_in_data[*]}]
set_input_delay -clock link_clk -max 4.5 $link_inputs
set_input_delay -clock link_clk -min 0.0 $link_inputs

# link reset
set_input_delay -clock link_clk -max [expr {0.5 * $clock_period(link_clk)}] [get_ports link_rst_n]
set_input_delay -clock link_clk -min 0.0 [get_ports link_rst_n]

# output link, against the forwarded clock at its pad
set link_outputs [get_ports {link_out_valid link_out_data[*]}]
set_output_delay -clock link_out_clk -max 5.0 $link_outputs
set_output_delay -clock link_out_clk -min 0.0 $link_outputs

# scan inputs
# These modes hold scan_en low, so every scan flop's mux selects D and the paths from
# the scan inputs to the chain heads' scan data pins carry nothing. They are bounded to
# the 40 ns tester cycle of shift instead of the link crossing's period, because timed
# as link crossings they bounded the delay that shift needs for hold on the same wires.
set_max_delay -ignore_clock_latency -from [get_ports {link_in_data[0] link_in_data[1] link_in_data[2] link_in_data[3] link_in_data[4] link_in_data[5] link_in_data[6] link_in_data[7]}] -to [get_pins */SCD] 40.0
