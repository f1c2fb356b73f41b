set minorca_mode func
set sdc_dir [file dirname [info script]]

# Scan, test mode and memory BIST are off in operation, so their pins are held.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_en]

source [file join $sdc_dir clocks.sdc]
source [file join $sdc_dir boundary.sdc]
source [file join $sdc_dir link.sdc]
source [file join $sdc_dir ring.sdc]
source [file join $sdc_dir core.sdc]
source [file join $sdc_dir crossings.sdc]
