foreach part {common place finish} {
  source [file dirname [info script]]/settings/$part.tcl
}
set_thread_count $threads
load_stage 12_eco

source $rc_script
set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc

filler_placement $fill_cells
global_connect
check_placement -verbose

# final checks
check_wiring
drt::check_drc -output_file $build_dir/13_finish_drc.rpt
check_antennas -report_file $build_dir/13_finish_antennas.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/13_finish_$net.rpt
}

save_stage 13_finish
write_def $build_dir/final.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $build_dir/final.v

