source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/finish.tcl

read_db $build_dir/final.odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef

foreach corner {slow fast} {
  write_corner_spef $build_dir/final.spef $corner $build_dir/final_$corner.spef
}
