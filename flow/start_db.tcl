source [file dirname [info script]]/settings/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $build_dir/start.def
write_db $build_dir/start.odb
