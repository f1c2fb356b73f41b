source [file dirname [info script]]/settings/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $build_dir/final.def
write_db $build_dir/final.odb
