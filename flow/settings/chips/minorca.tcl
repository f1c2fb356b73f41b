# the released chip
# The core side was fixed at RTL freeze from the routed chip: 1,916,627 um2 of standard
# cells without fill and 1,181,521 um2 of SRAMs need 5,935,562 um2 of core at 53% with
# the reserve, a side of 2436.3 um, rounded up to 2449.44 um. The divider queues and the
# hold repair on sign-off's extraction take the routed chip to 56% in that outline, which
# the floorplan check now plans for.
set target_utilization 0.56
set core_side_frozen 2449.44

# east pads from the reserve's clearance upward, spread evenly to the top
set east_link_pitch ""

# gaps of the SRAM columns, um
set heap_strip 200.0
set level_strip 150.0
set search_channel 150.0
set wait_channel 150.0
set back_gap 40.0

# placement
set place_density 0.62
set link_launch_at_pads 0

# SRAM clock pins join the tree one buffer level above their nearest read-data register
set sram_clock_levels 1
