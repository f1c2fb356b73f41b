# core reset and test pins, against core_clk at its pad
set core_inputs [get_ports {core_rst_n test_mode scan_en bist_en}]
set_input_delay -clock core_clk -max [expr {0.5 * $clock_period(core_clk)}] $core_inputs
set_input_delay -clock core_clk -min 0.0 $core_inputs
