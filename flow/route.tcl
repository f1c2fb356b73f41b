foreach part {common place route} {
  source [file dirname [info script]]/settings/$part.tcl
}
set_thread_count $threads
load_stage 10_groute

source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc

detailed_route -output_drc $build_dir/11_route_drc.rpt \
  -droute_end_iter $route_end_iteration -droute_time_limit $route_time_limit -verbose 1
check_antennas -report_file $build_dir/11_route_antennas.rpt

save_stage 11_route
