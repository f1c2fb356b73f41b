# SRAMs by instance pattern and master: column, the core edge they stack from, the gap
# to the one before them (or to that edge) in um, and orientation. R0 puts the pins on
# the bottom edge and MX on the top edge, facing the logic that uses them. The gaps are
# the chip's settings.
set macro_halo 5.0
set macro_plan [list \
  [list *level4*    RM_IHPSG13_1P_64x64_*  west top    0.0             R0] \
  [list *level5*    RM_IHPSG13_1P_64x64_*  west top    $heap_strip     MX] \
  [list *marker_a*  RM_IHPSG13_1P_512x64_* west top    $back_gap       R0] \
  [list *marker_b*  RM_IHPSG13_1P_512x64_* west top    $search_channel MX] \
  [list *master*    RM_IHPSG13_1P_256x64_* west top    $back_gap       R0] \
  [list *pending_b* RM_IHPSG13_1P_512x64_* west bottom 0.0             MX] \
  [list *pending_a* RM_IHPSG13_1P_512x64_* west bottom $wait_channel   R0] \
  [list *level6*    RM_IHPSG13_1P_64x64_*  east top    0.0             R0] \
  [list *level7*    RM_IHPSG13_1P_256x64_* east top    $heap_strip     MX] \
  [list *level8*    RM_IHPSG13_1P_256x64_* east top    $back_gap       R0] \
  [list *level9*    RM_IHPSG13_1P_512x64_* east top    $level_strip    MX]]
