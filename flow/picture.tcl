source [file dirname [info script]]/settings/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $build_dir/8_place.def
save_image -resolution 3.0 $::env(PICTURE)
