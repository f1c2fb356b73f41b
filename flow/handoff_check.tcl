foreach part {common cts place} {
  source [file dirname [info script]]/settings/$part.tcl
}
set handoff_dir $::env(HANDOFF_DIR)
set result [open $handoff_dir/check.txt w]

proc note {args} {
  puts $::result [join $args]
  puts [join $args]
}

proc view {name} {
  set path $::handoff_dir/$name
  if {![file exists $path]} {
    error "$name is missing"
  }
  note [format "%-28s %12d bytes" $name [file size $path]]
  return $path
}

# netlist, constraints and parasitics together
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog [view $top.v]
link_design $top
note "  [llength [get_cells *]] instances, [llength [get_ports *]] ports"

read_sdc [view func.sdc]
note "  [llength [all_clocks]] clocks"
read_spef [view $top.slow.spef]
report_parasitic_annotation
note [format "  func setup slack %.3f ns, hold slack %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
read_spef [view $top.fast.spef]
report_parasitic_annotation

# the other modes, each read on its own
foreach mode [lrange $modes 1 end] {
  set_mode $mode
  read_sdc [view $mode.sdc]
  note "  [llength [all_clocks]] clocks"
}

# timing models
foreach {corner name} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
  read_liberty [view $top.$corner.lib]
  note "  [llength [get_lib_pins -quiet ${top}_$name/$top/*]] pins"
}

# abstract
read_lef -library [view $top.lef]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "$top.lef has no macro $top"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
note [format "  %.1f x %.1f um, %d pins, %d obstructions" [expr {[$master getWidth] / double($dbu)}] \
  [expr {[$master getHeight] / double($dbu)}] [llength [$master getMTerms]] [llength [$master getObstructions]]]
close $result
