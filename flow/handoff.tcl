source [file dirname [info script]]/settings/common.tcl
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

read_db $build_dir/final.odb

write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $handoff_dir/$top.v

# abstract: pads as pins, every used layer blocked over the die
write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
