set minorca_mode shift
set sdc_dir [file dirname [info script]]

# Test mode forces every clock gate on and takes each reset straight from its pin.
set_case_analysis 1 [get_ports test_mode]

# Sign-off and the flow hold scan_en high through shift_scan_en, because the tester
# settles it cycles ahead of the first shift edge. Capture times scan_en low.
if {[info exists ::shift_scan_en]} {
  set_case_analysis $::shift_scan_en [get_ports scan_en]
}

source [file join $sdc_dir clocks.sdc]
source [file join $sdc_dir boundary.sdc]

# The chains of all three clocks share the link pads, so every port is timed
# against each clock at the tester's strobe.
set shift_inputs [all_inputs -no_clocks]
set shift_outputs [get_ports {link_out_valid link_out_data[*] ring_out bist_done bist_fail}]
foreach clock {core_clk link_clk ring_clk} {
  set_input_delay -clock $clock -add_delay -max [expr {0.45 * $clock_period($clock)}] $shift_inputs
  set_input_delay -clock $clock -add_delay -min 0.0 $shift_inputs
  set_output_delay -clock $clock -add_delay -max [expr {0.5 * $clock_period($clock)}] $shift_outputs
  set_output_delay -clock $clock -add_delay -min 0.0 $shift_outputs
}

source [file join $sdc_dir crossings.sdc]
