foreach part {common place} {
  source [file dirname [info script]]/settings/$part.tcl
}
set_thread_count $threads
load_stage 5_grid

source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# read-data registers in front of their SRAM's pins
# Left free, the placer pulled some to the SRAM's back, and their read data went round
# the macro for about 800 um, over the output pins' load limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set depth [expr {round($read_data_depth * $dbu)}]
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set inst [$block findInst [get_full_name $sram]]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set lower [expr {[$box yMin] - $depth}]
    set upper [$box yMin]
  } else {
    set lower [$box yMax]
    set upper [expr {[$box yMax] + $depth}]
  }
  set name "read_data_[$inst getId]"
  odb::dbRegion_create $block $name
  set region [$block findRegion $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $lower [$box xMax] $upper
  foreach pin [get_fanout -from [get_pins [get_full_name $sram]/A_DOUT*] -endpoints_only -flat] {
    $region addInst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  }
  puts "placement: [llength [$region getRegionInsts]] read-data registers in front of [get_full_name $sram]"
}

# wire length only: the chains are not stitched yet
global_placement -density $place_density

save_stage 6_global
