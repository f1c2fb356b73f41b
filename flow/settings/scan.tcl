# scan: eight chains, by clock domain of their flops
# The scan enable of every flop is the select of the scan output muxes, test_mode and
# scan_en together, so that scan_en alone never moves a flop off its data input.
set scan_enable_pin {u_core.u_scan_out_0.u_mux S}
set scan_chains {
  0 core_clk
  1 core_clk
  2 core_clk
  3 core_clk
  4 core_clk
  5 core_clk
  6 link_clk
  7 ring_clk
}
set clock_pads {u_pad_core_clk core_clk u_pad_link_clk link_clk u_pad_ring_clk ring_clk}
set scan_in_pad {g_link_in[%d].u_pad}
set scan_out_cell {u_core.u_scan_out_%d.u_mux}
set scan_tie_cell {u_core.u_scan_out_%d.u_scan_tie}
# first stages of sync_bit and reset_sync, which no chain may end on
set sync_first_stage_pattern {*.first_q*}
set scan_column_width 120.0
