# timing scenes: each mode at the slow and fast corners, with the tree built
proc add_mode {mode} {
  set_mode $mode
  read_sdc $::constraints_dir/$mode.sdc
  define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
  # hold into the SRAMs needs a margin of its own, which only the flow adds
  set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
  set_clock_uncertainty -hold [expr {0.05 + $::sram_hold_margin - $::hold_margin}] $sram_pins
}

set ::clock_tree_built 1
foreach lib $fast_libs {
  read_liberty $lib
}
