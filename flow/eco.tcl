foreach part {common place cts route finish} {
  source [file dirname [info script]]/settings/$part.tcl
}
set_thread_count $threads
foreach lib $fast_libs {
  read_liberty $lib
}
load_stage 11_route

source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file dirname [info script]]/modes.tcl
source $::env(LAYOUT_HOOKS)/extract_routed.tcl
set block [ord::get_db_block]
set report $build_dir/12_eco.rpt
close [open $report w]

# extracted wires at each corner's capacitance, as sign-off reads them
proc extract_corners {round} {
  set nominal $::build_dir/12_eco_$round.spef
  # The port nets join each bond pad to its pad cell by abutment, with no wire of
  # their own. The extraction counts them as opens and gives them wrong loads, so
  # they are left out of the SPEF.
  extract_routed_wires $::extraction_rules
  set inner {}
  foreach net [$::block getNets] {
    if {![$net isSpecial] && [llength [$net getBTerms]] == 0} {
      lappend inner [$net getName]
    }
  }
  write_spef -nets $inner $nominal
  foreach corner {slow fast} {
    write_corner_spef $nominal $corner $::build_dir/12_eco_${round}_$corner.spef
    read_spef -name $corner $::build_dir/12_eco_${round}_$corner.spef
  }
  file delete $nominal
}

proc report_round {title modes round} {
  set fd [open $::report a]
  puts $fd "\n$title"
  close $fd
  foreach mode $modes {
    foreach corner {slow fast} {
      report_checks -scenes ${mode}_$corner -path_delay min_max -format slack_only >> $::report
    }
  }
  report_check_types -max_slew -max_capacitance -violators >> $::report
}

# The global-route repair sees estimated wires, and the detailed routes go further
# round the SRAMs, so the last misses are repaired here on extracted wires.
# Shift joins for hold alone, as in the earlier repairs.
extract_corners 0
foreach mode $setup_modes {
  add_mode $mode slow fast
}
report_round "routed, before repair" $setup_modes 0
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
foreach mode $hold_modes {
  add_mode $mode slow fast
}
repair_timing -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $build_dir/12_eco_drc.rpt \
  -droute_end_iter $route_end_iteration -droute_time_limit $route_time_limit -verbose 1

extract_corners 1
report_round "after repair and routing" [concat $setup_modes $hold_modes] 1
foreach corner {slow fast} {
  file delete $build_dir/12_eco_0_$corner.spef $build_dir/12_eco_1_$corner.spef
}

save_stage 12_eco_repair
write_def $build_dir/12_eco_repair.def
