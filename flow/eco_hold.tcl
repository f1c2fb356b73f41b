foreach part {common place cts route finish} {
  source [file dirname [info script]]/settings/$part.tcl
}
set_thread_count $threads

# Hold is repaired again on wires extracted as sign-off extracts them. The layout
# tool's own extraction gave some clock buffers half the delay (0.15 against 0.31 ns
# at the fast corner), and the derivative's hold read 0.17 ns better than at
# sign-off.
foreach lib $fast_libs {
  read_liberty $lib
}
read_db $build_dir/12_eco_repair.odb

source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
set block [ord::get_db_block]
set report $build_dir/12_eco_hold.rpt
close [open $report w]

proc report_hold {title} {
  set fd [open $::report a]
  puts $fd "\n$title"
  close $fd
  foreach mode [concat $::setup_modes $::hold_modes] {
    report_checks -scenes ${mode}_fast -path_delay min -format slack_only >> $::report
  }
}

# fast scenes of every mode
read_spef -name fast $build_dir/12_eco_repair_fast.spef
foreach mode [concat $setup_modes $hold_modes] {
  set_mode $mode
  read_sdc $constraints_dir/$mode.sdc
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs -spef fast
  set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
  set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin - $hold_margin}] $sram_pins
}
report_hold "fast corner alone, before repair"

set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
set added [expr {[llength [$block getInsts]] - $cells_before}]

# routing is left as it was when nothing needed a buffer
if {$added > 0} {
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $build_dir/12_eco_hold_drc.rpt \
    -droute_end_iter $route_end_iteration -droute_time_limit $route_time_limit -verbose 1
} else {
  global_route -end_incremental
}
set fd [open $report a]
puts $fd "\nhold buffers added: $added"
close $fd
file delete $build_dir/12_eco_repair_fast.spef $build_dir/12_eco_repair.def

save_stage 12_eco_hold
write_def $build_dir/12_eco_hold.def
