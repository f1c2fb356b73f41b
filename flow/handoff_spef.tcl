foreach part {common finish} {
  source [file dirname [info script]]/settings/$part.tcl
}
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(CORNER)
file mkdir $handoff_dir
set_thread_count $threads

# The kit's reference rules are nominal only. Capacitance is scaled by the spread of
# its max and min rule sets, as sign-off does for its slow and fast corners.
set capacitance_scale [dict get {slow 1.12 fast 0.88} $corner]

read_db $build_dir/final.odb
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $extraction_rules
adjust_rc -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
write_spef $handoff_dir/$top.$corner.spef
