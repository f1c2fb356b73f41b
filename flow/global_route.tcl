foreach part {common place cts route} {
  source [file dirname [info script]]/settings/$part.tcl
}
set_thread_count $threads
load_stage 9_cts

source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file dirname [info script]]/modes.tcl
foreach mode $setup_modes {
  add_mode $mode
}

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The via arrays of the SRAM grid take room on Metal5 and TopMetal1 that the
# global router does not count, and the detailed router could not close the
# route over the marker tables without this cut.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  foreach {layer adjustment} $sram_layer_adjustments {
    set_global_routing_region_adjustment $area -layer $layer -adjustment $adjustment
  }
}
global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $build_dir/10_groute_congestion.rpt -verbose

# Repair on the global routes, which see the detours round the SRAMs that
# placement estimates miss (1.2 mm for a 0.2 mm net beside level 8). The margins
# leave room for the detailed routes, which go round further still.
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
foreach mode $hold_modes {
  add_mode $mode
}
estimate_parasitics -global_routing
repair_timing -hold -setup_margin $route_setup_margin -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

# antennas, then the routes of the new diodes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
check_antennas -report_file $build_dir/10_groute_antennas.rpt

set report $build_dir/10_groute.rpt
estimate_parasitics -global_routing
close [open $report w]
foreach mode [concat $setup_modes $hold_modes] {
  foreach corner {slow fast} {
    report_checks -scenes ${mode}_$corner -path_delay min_max -format slack_only >> $report
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

save_stage 10_groute
