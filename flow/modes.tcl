# timing scenes: each mode at the slow and fast corners, with the tree built
# With SPEF names given, the scenes take those parasitics instead of estimates.
proc add_mode {mode {slow_spef ""} {fast_spef ""}} {
  set_mode $mode
  read_sdc $::constraints_dir/$mode.sdc
  if {$slow_spef eq ""} {
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs
  } else {
    define_scene ${mode}_slow -mode $mode -liberty $::slow_libs -spef $slow_spef
    define_scene ${mode}_fast -mode $mode -liberty $::fast_libs -spef $fast_spef
  }
  # hold into the SRAMs needs a margin of its own, which only the flow adds
  set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
  set_clock_uncertainty -hold [expr {0.05 + $::sram_hold_margin - $::hold_margin}] $sram_pins
}

set ::clock_tree_built 1
foreach lib $fast_libs {
  read_liberty $lib
}
