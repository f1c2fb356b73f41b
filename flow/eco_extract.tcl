source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/finish.tcl

# the repaired database's wires as sign-off extracts them, for the hold pass
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $build_dir/12_eco_repair.def
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/12_eco_repair.spef
write_corner_spef $build_dir/12_eco_repair.spef fast $build_dir/12_eco_repair_fast.spef
file delete $build_dir/12_eco_repair.spef
