# global route
# The heap strip beside the east SRAM column fills Metal2 and Metal3, so every
# cut of their capacity left overflow there (10 tracks at 0.15 and 0.1).
set layer_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0 TopMetal1 0.0 TopMetal2 0.0}
set sram_layer_adjustments {Metal5 0.15 TopMetal1 0.15}
set congestion_iterations 100
# Detailed routes over and round the SRAMs cost up to 0.23 ns of setup and took
# SRAM outputs to 109 fF against their 64 fF limit after repairs without margins.
set route_setup_margin 0.3
set route_slew_margin 20
set route_cap_margin 30

# antennas
set antenna_cell sg13g2_antennanp
set antenna_margin 30

# detailed route
set route_time_limit 5400
set route_end_iteration 64

# repair on extracted wires after detailed route
set eco_setup_margin 0.05
set eco_hold_margin 0.03
