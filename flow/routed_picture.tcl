source [file dirname [info script]]/settings/common.tcl

read_db $build_dir/final.odb
save_image -resolution 3.0 $::env(PICTURE)
