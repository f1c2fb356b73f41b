set minorca_mode capture
set sdc_dir [file dirname [info script]]

# Test mode takes each reset straight from its pin. scan_en low keeps the chains in
# their functional paths, the SRAMs enabled and every clock gate on its own enable.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_dir clocks.sdc]
source [file join $sdc_dir boundary.sdc]
source [file join $sdc_dir link.sdc]
source [file join $sdc_dir ring.sdc]
source [file join $sdc_dir core.sdc]
source [file join $sdc_dir crossings.sdc]
