# floorplan: utilization by the plan's definition
#   (standard-cell area without fill, decap and taps + SRAM area) / (core area - reserve)
# Until the RTL is frozen the core follows the netlist at hand. Its cell area grows by the
# scan swap (area of each flop's scan twin less its own) and then by 18% for the clock tree
# and repair, the middle of the 15 to 20% seen on this kit at this size. The side is rounded
# up to 30.24 um, a whole number of sites (0.48 um) and rows (3.78 um). Once frozen, the
# chip's settings give the side and the utilization.
set tree_and_repair_growth 0.18
set side_step 30.24
set reserve_side 300.0
set reserve_pad_clearance 200.0

# pad ring: seal ring 70, bond pad 70, pad cell 180, core ring 20 um
# The core starts about 340 um in, on a whole site (0.48 um) in x and a whole row
# (3.78 um) in y, so that rows and tracks start in step with the die.
set seal_ring_width 70.0
set bond_pad_size 70.0
set pad_depth 180.0
set pad_width 80.0
set core_margin_x 340.32
set core_margin_y 340.20
set pad_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# pads by edge, west and east from south to north, north and south from west to east
set pads_west {
  u_pad_iovss_west_0
  g_link_in[0].u_pad g_link_in[1].u_pad g_link_in[2].u_pad g_link_in[3].u_pad
  g_link_in[4].u_pad g_link_in[5].u_pad g_link_in[6].u_pad g_link_in[7].u_pad
  u_pad_vss_west_0 u_pad_link_clk u_pad_vdd_west_0 u_pad_link_in_valid
  g_link_in[8].u_pad g_link_in[9].u_pad g_link_in[10].u_pad g_link_in[11].u_pad
  g_link_in[12].u_pad g_link_in[13].u_pad g_link_in[14].u_pad g_link_in[15].u_pad
  u_pad_iovdd_west_0
}
set pads_north {
  u_pad_iovss_north_0
  u_pad_core_rst_n u_pad_link_rst_n u_pad_ring_rst_n
  u_pad_vdd_north_0 u_pad_vss_north_0
  u_pad_core_clk u_pad_test_mode u_pad_scan_en u_pad_bist_en u_pad_ring_clk
  u_pad_vdd_north_1 u_pad_vss_north_1
  u_pad_ring_in u_pad_ring_out u_pad_bist_done u_pad_bist_fail
  u_pad_iovdd_north_0
}
# the forwarded clock takes the lowest east slot that the reserve leaves, between
# the south data group and the east one
set pads_east {
  u_pad_link_out_clk
  g_link_out[0].u_pad g_link_out[1].u_pad g_link_out[2].u_pad g_link_out[3].u_pad
  g_link_out[4].u_pad g_link_out[5].u_pad g_link_out[6].u_pad g_link_out[7].u_pad
  u_pad_link_out_valid
  u_pad_vdd_east_0 u_pad_vss_east_0 u_pad_iovdd_east_0 u_pad_iovss_east_0
}
set pads_south {
  u_pad_iovss_south_0
  u_pad_vdd_south_0 u_pad_vss_south_0
  u_pad_iovdd_south_0
  u_pad_vdd_south_1 u_pad_vss_south_1
  g_link_out[8].u_pad g_link_out[9].u_pad g_link_out[10].u_pad g_link_out[11].u_pad
  g_link_out[12].u_pad g_link_out[13].u_pad g_link_out[14].u_pad g_link_out[15].u_pad
}
