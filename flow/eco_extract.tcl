source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/finish.tcl

# a repaired database's wires as sign-off extracts them, for the passes after it
set stage $::env(EXTRACT_STAGE)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $build_dir/$stage.def
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/$stage.spef
foreach corner $::env(EXTRACT_CORNERS) {
  write_corner_spef $build_dir/$stage.spef $corner $build_dir/${stage}_$corner.spef
}
file delete $build_dir/$stage.spef
