foreach part {common place} {
  source [file dirname [info script]]/settings/$part.tcl
}
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(MODE)
file mkdir $handoff_dir

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/final.odb

set ::clock_tree_built 1
read_mode_constraints $mode
write_sdc -no_timestamp $handoff_dir/$mode.sdc
