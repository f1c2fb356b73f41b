foreach part {common cts} {
  source [file dirname [info script]]/settings/$part.tcl
}
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(CORNER)

# one corner a session: with several loaded, the fast model gets the slow clock-to-output
set typ_libs [list \
  $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $pdk/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach words {64 256 512} {
  lappend typ_libs $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_${words}x64_c2_bm_bist_typ_1p20V_25C.lib
}
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set corner_spefs [dict create slow $handoff_dir/$top.slow.spef typ $build_dir/final.spef fast $handoff_dir/$top.fast.spef]

foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef [dict get $corner_spefs $corner]

# Timing views are written without the driving cells, which are the slow corner's,
# so the model takes input slew as its own index.
set work_dir $::env(HANDOFF_WORK)
file mkdir $work_dir
set written [open $handoff_dir/func.sdc]
set kept [open $work_dir/func.$corner.sdc w]
foreach line [split [read $written] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $kept $line
  }
}
close $written
close $kept
read_sdc $work_dir/func.$corner.sdc

# A generated clock on an output port gives that port arcs to itself, which readers drop.
# Without it the forwarded clock is an output timed from link_clk, as a board sees it.
delete_generated_clock [get_clocks link_out_clk]

set name [dict get $corner_names $corner]
write_timing_model -library_name ${top}_$name -cell_name $top $handoff_dir/$top.$corner.lib
