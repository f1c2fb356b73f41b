# fast corner, for hold
set fast_libs [list \
  $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $pdk/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach words {64 256 512} {
  lappend fast_libs $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_${words}x64_c2_bm_bist_fast_1p32V_m55C.lib
}

# clock trees
# Leaves take 8 sinks at most, the Liberty fanout limit that sign-off applies to
# clock nets too. A set distance between buffers gave trees of 44 levels and 6 ns,
# against 13 levels and 2.7 ns with the builder's own spacing.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.2
set clock_fanout_limit 8

# repair after the tree, by mode; capture differs from func only in test mode
set setup_modes {func mbist}
set hold_modes {shift}
# Setup read 0.15 ns worse at sign-off than at the tree, on clock gate enables.
set setup_margin 0.15
set hold_margin 0.05
set sram_hold_margin 0.10
set hold_delay_cell sg13g2_dlygate4sd3_1
set hold_delay_setup_room 1.0
