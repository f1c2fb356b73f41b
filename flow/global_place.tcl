foreach part {common place} {
  source [file dirname [info script]]/settings/$part.tcl
}
set_thread_count $threads
load_stage 5_grid

source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# wire length only: the chains are not stitched yet
global_placement -density $place_density

save_stage 6_global
