set minorca_mode shift
set sdc_dir [file dirname [info script]]

# Test mode takes each reset straight from its pin.
set_case_analysis 1 [get_ports test_mode]

source [file join $sdc_dir clocks.sdc]
source [file join $sdc_dir boundary.sdc]

# The chains of all three clocks share the link pads, so every port is timed
# against each clock at the tester's strobe. scan_en is one of them, so its paths
# to the scan enables, the clock gates' test enables and the SRAM enables are timed
# for setup and hold at every shift edge.
set shift_inputs [all_inputs -no_clocks]
set shift_outputs [get_ports {link_out_valid link_out_data[*] ring_out bist_done bist_fail}]
foreach clock {core_clk link_clk ring_clk} {
  set_input_delay -clock $clock -add_delay -max [expr {0.45 * $clock_period($clock)}] $shift_inputs
  set_input_delay -clock $clock -add_delay -min 0.0 $shift_inputs
  set_output_delay -clock $clock -add_delay -max [expr {0.5 * $clock_period($clock)}] $shift_outputs
  set_output_delay -clock $clock -add_delay -min 0.0 $shift_outputs
}

source [file join $sdc_dir crossings.sdc]

# scan_en to the scan outputs
# The tester strobes no scan output in the tester cycle in which it moves scan_en,
# and strobes the first one in the next cycle. The path from scan_en through the scan
# output muxes' select to link_out_data[7:0] therefore has two tester cycles for
# setup, with its hold check left at the launching edge. The scan capture simulation
# asserts that no scan output is strobed in a cycle in which scan_en changed.
set scan_outputs [get_ports {link_out_data[*]}]
set_multicycle_path -setup 2 -from [get_ports scan_en] -to $scan_outputs
set_multicycle_path -hold 1 -from [get_ports scan_en] -to $scan_outputs

# Between two clocks the crossing bound takes precedence over the multicycle, so the
# same path through the muxes' select is bounded to two tester cycles there too.
set scan_out_selects [get_pins u_core.u_scan_out_*.u_mux/S]
foreach launch {core_clk link_clk ring_clk} {
  foreach capture {core_clk link_clk ring_clk} {
    if {$launch eq $capture} continue
    set_max_delay -ignore_clock_latency -from [get_clocks $launch] -through $scan_out_selects \
      -to [get_clocks $capture] [expr {2 * min($clock_period($launch), $clock_period($capture))}]
  }
}
