foreach part {common place} {
  source [file dirname [info script]]/settings/$part.tcl
}
set_thread_count $threads
load_stage 7_stitch

source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# every mode at the slow corner, clocks ideal
foreach mode $modes {
  read_mode_constraints $mode -mode $mode
}
foreach mode $modes {
  define_scene $mode -mode $mode -liberty $slow_libs
}

# buffer trees of the resets, the scan enable and other wide nets, ahead of repair
source [file dirname [info script]]/fanout_trees.tcl

# slew, load and fanout
estimate_parasitics -placement
repair_design
detailed_placement

# setup, then hold, in every mode
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
repair_timing -hold -hold_margin $place_hold_margin
detailed_placement
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/8_place_$net.rpt
}

save_stage 8_place
write_def $build_dir/8_place.def
# pad ring fillers, corners and bond pads have no function
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler*} $build_dir/8_place.v
