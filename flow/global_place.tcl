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

# output link launch registers in front of their pads
if {$link_launch_at_pads} {
  set core [$block getCoreArea]
  set region_depth [expr {round($launch_region_depth * $dbu)}]
  set region_half [expr {round($launch_region_width * $dbu / 2)}]
  set launch_count 0
  set slide [expr {round(3.78 * $dbu)}]
  set taken {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  proc blocked {box} {
    lassign $box x1 y1 x2 y2
    if {$x1 < [$::core xMin] || $y1 < [$::core yMin] || $x2 > [$::core xMax] || $y2 > [$::core yMax]} {
      return 1
    }
    foreach other $::taken {
      lassign $other u1 v1 u2 v2
      if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
        return 1
      }
    }
    return 0
  }
  # pads in a fixed order, east from south and then south from east, so that a
  # region that has to move finds the same place in every run
  set pads {}
  foreach pad [get_cells -filter "ref_name =~ sg13g2_IOPadOut30mA"] {
    set box [[$block findInst [get_full_name $pad]] getBBox]
    lappend pads [list [expr {[$box xMin] >= [$core xMax] ? 0 : 1}] \
      [expr {[$box xMin] >= [$core xMax] ? [$box yMin] : -[$box xMin]}] $pad]
  }
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $pads]] {
    set pad [lindex $entry 2]
    set launch {}
    foreach cell [get_fanin -to [get_pins [get_full_name $pad]/c2p] -startpoints_only -only_cells -flat] {
      if {[string match *u_link_tx.link_out_* [get_full_name $cell]]} {
        lappend launch [$block findInst [get_full_name $cell]]
      }
    }
    if {![llength $launch]} {
      continue
    }
    set pad_box [[$block findInst [get_full_name $pad]] getBBox]
    if {[$pad_box xMin] >= [$core xMax]} {
      set y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
      set box [list [expr {[$core xMax] - $region_depth}] [expr {$y - $region_half}] [$core xMax] [expr {$y + $region_half}]]
    } elseif {[$pad_box yMax] <= [$core yMin]} {
      set x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
      set box [list [expr {$x - $region_half}] [$core yMin] [expr {$x + $region_half}] [expr {[$core yMin] + $region_depth}]]
    } else {
      error "placement: output pad [get_full_name $pad] is neither east nor south of the core"
    }
    # A region that meets a placement blockage (an SRAM's halo) or another region
    # moves along the core edge to the nearest free place.
    set step 0
    set start $box
    while {[blocked $box]} {
      incr step
      set shift [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $slide}]
      lassign $start x1 y1 x2 y2
      if {[$pad_box xMin] >= [$core xMax]} {
        set box [list $x1 [expr {$y1 + $shift}] $x2 [expr {$y2 + $shift}]]
      } else {
        set box [list [expr {$x1 + $shift}] $y1 [expr {$x2 + $shift}] $y2]
      }
    }
    lappend taken $box
    if {[$pad_box xMin] >= [$core xMax]} {
      set offset [expr {([lindex $box 1] + [lindex $box 3] - [$pad_box yMin] - [$pad_box yMax]) / 2.0 / $dbu}]
    } else {
      set offset [expr {([lindex $box 0] + [lindex $box 2] - [$pad_box xMin] - [$pad_box xMax]) / 2.0 / $dbu}]
    }
    puts [format "placement: launch region of %s %.1f um along the edge from its pad" [get_full_name $pad] $offset]

    set name "launch_[$pad_box xMin]_[$pad_box yMin]"
    odb::dbRegion_create $block $name
    set region [$block findRegion $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    foreach inst $launch {
      $region addInst $inst
      incr launch_count
    }
  }
  if {$launch_count != 17} {
    error "placement: $launch_count output link launch registers found, not 17"
  }
  puts "placement: $launch_count output link launch registers in front of their pads"
}

# wire length only: the chains are not stitched yet
global_placement -density $place_density

save_stage 6_global
