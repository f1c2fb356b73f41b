set minorca_mode mbist
set sdc_dir [file dirname [info script]]

# The BIST engine drives every SRAM through its BIST port at speed, with scan and
# test mode held off.
set_case_analysis 1 [get_ports bist_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join $sdc_dir clocks.sdc]
source [file join $sdc_dir boundary.sdc]
source [file join $sdc_dir link.sdc]
source [file join $sdc_dir ring.sdc]
source [file join $sdc_dir core.sdc]
source [file join $sdc_dir crossings.sdc]
