# the compact derivative: the released chip's netlist in a die of at most 8,330,000 um2
# The largest core in that die is 2205.12 um, a whole number of sites (0.48 um), and
# its 4,772,554 um2 beside the reserve hold the released chip's standard cells and
# 1,181,521 um2 of SRAMs. The die is 2885.76 um square. The planned 65% held release
# 1.1's 1,918,481 um2 of cells; the divider queues add about 4% of cell area, so
# the plan is 68%.
set target_utilization 0.68
set core_side_frozen 2205.12

# The forwarded clock, the data pads and link_out_valid stand 88 um apart from the
# reserve's clearance upward, below the heap's level 9 SRAM at the core's east edge,
# so that their launch registers can stand in front of them. Evenly spread, the top
# three faced it. The four supply pads spread evenly over the rest of the edge.
set east_link_pitch 88.0

# gaps of the SRAM columns, um
set heap_strip 200.0
set level_strip 150.0
set search_channel 150.0
set wait_channel 150.0
set back_gap 40.0

# placement
set place_density 0.62

# The output link's launch registers are placed in front of their pads, so that the
# long wires from the output FIFO lie on link-clock paths between registers.
set link_launch_at_pads 1
set launch_region_depth 30.0
set launch_region_width 30.0

# SRAM clock pins join the tree two buffer levels above their nearest read-data register.
# One level left the master-times SRAM of the released chip 6 ps behind its earliest
# read-data register at the fast corner, which sat on another branch.
set sram_clock_levels 2
