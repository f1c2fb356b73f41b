foreach part {common grid} {
  source [file dirname [info script]]/settings/$part.tcl
}
set_thread_count $threads
load_stage 4_scan

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: ring fed by the supply pads, TopMetal mesh, via stacks down to the Metal1 rails
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 across their Metal4 supply columns, joined to the TopMetal1 straps
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -grid_over_boundary \
  -voltage_domains CORE -halo $macro_grid_halo
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# supply pads
# The grid generator joins pads only along TopMetal2's own direction and not at every
# supply pad, so each supply pad that it left out gets a strap of its own here. VDD is
# the outer ring and VSS the inner one, so a VSS strap crosses the VDD ring on the other
# top metal, and TopVia2 arrays join a strap to a ring or pin on the other layer.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set top_via [$tech findVia TopVia2EWNS]
set via_pitch [expr {round(1.96 * $dbu)}]
set via_half [expr {round(0.95 * $dbu)}]
set strap [expr {round($pad_strap_width * $dbu)}]
set clearance [expr {round(2.5 * $dbu)}]

proc pin_box {inst pin layer} {
  set transform [$inst getTransform]
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $layer && [$box yMin] >= 100 * $::dbu} {
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  error "grid: [$inst getName] has no $pin pin on $layer"
}

proc ring_box {net side} {
  set layer [expr {$side in {north south} ? "TopMetal2" : "TopMetal1"}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      set beyond [switch $side {
        north {expr {[$box yMin] >= [$::core yMax] && [$box getDX] > [$::core dx] / 2}}
        south {expr {[$box yMax] <= [$::core yMin] && [$box getDX] > [$::core dx] / 2}}
        east {expr {[$box xMin] >= [$::core xMax] && [$box getDY] > [$::core dy] / 2}}
        west {expr {[$box xMax] <= [$::core xMin] && [$box getDY] > [$::core dy] / 2}}
      }]
      if {$beyond} {
        return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  error "grid: no $side ring of [$net getName]"
}

proc joined {inst net} {
  set pad [$inst getBBox]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < [$pad xMax] && [$box xMax] > [$pad xMin] \
          && [$box yMin] < [$pad yMax] && [$box yMax] > [$pad yMin]} {
        return 1
      }
    }
  }
  return 0
}

# first free place for the strap along the pad, clear of other nets on its layer and
# of its own net's straps that run beside it, since a narrow gap to those breaks spacing
proc free_place {low high across_low across_high layer net vertical} {
  set taken {}
  foreach other [$::block getNets] {
    if {![$other isSpecial]} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {$other eq $net && ($vertical ? [$box getDY] < [$box getDX] : [$box getDX] < [$box getDY])} {
          continue
        }
        if {$vertical} {
          lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] along_min along_max cross_min cross_max
        } else {
          lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] along_min along_max cross_min cross_max
        }
        if {$cross_min < $across_high && $cross_max > $across_low} {
          lappend taken [list [expr {$along_min - $::clearance}] [expr {$along_max + $::clearance}]]
        }
      }
    }
  }
  for {set place $low} {$place + $::strap <= $high} {incr place 500} {
    set clear 1
    foreach span $taken {
      if {$place < [lindex $span 1] && $place + $::strap > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $place
    }
  }
  error "grid: no room for a pad strap between $low and $high"
}

# A pad strap can lie on a mesh strap of its own net, whose crossing with the ring
# already has the generator's vias, so cuts that would meet those are left out.
proc via_array {swire net x1 y1 x2 y2} {
  set taken {}
  foreach other [$net getSWires] {
    foreach box [$other getWires] {
      if {[$box isVia]} {
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  for {set x [expr {$x1 + $::via_half}]} {$x + $::via_half <= $x2} {incr x $::via_pitch} {
    for {set y [expr {$y1 + $::via_half}]} {$y + $::via_half <= $y2} {incr y $::via_pitch} {
      set clear 1
      foreach box $taken {
        lassign $box bx1 by1 bx2 by2
        if {$x + $::via_pitch > $bx1 && $x - $::via_pitch < $bx2 && $y + $::via_pitch > $by1 && $y - $::via_pitch < $by2} {
          set clear 0
          break
        }
      }
      if {$clear} {
        odb::dbSBox_create $swire $::top_via [expr {$x / 5 * 5}] [expr {$y / 5 * 5}] STRIPE
      }
    }
  }
}

foreach inst [$block getInsts] {
  if {![regexp {^u_pad_(vdd|vss)_(north|south|east|west)_[0-9]+$} [$inst getName] -> kind side]} {
    continue
  }
  set net [$block findNet [string toupper $kind]]
  if {[joined $inst $net]} {
    continue
  }
  lassign [ring_box $net $side] ring_layer rx1 ry1 rx2 ry2
  set pin_layer [expr {$kind eq "vdd" ? "TopMetal2" : "TopMetal1"}]
  lassign [pin_box $inst $kind $pin_layer] px1 py1 px2 py2
  set vertical [expr {$side in {north south}}]
  if {$vertical} {
    set layer [expr {$kind eq "vdd" ? "TopMetal2" : "TopMetal1"}]
    set across_low [expr {min($ry1, $py1)}]
    set across_high [expr {max($ry2, $py2)}]
    set place [free_place [expr {$px1 + $clearance}] [expr {$px2 - $clearance}] $across_low $across_high $layer $net 1]
    set box [list $place $across_low [expr {$place + $strap}] $across_high]
  } else {
    set layer TopMetal2
    set across_low [expr {min($rx1, $px1)}]
    set across_high [expr {max($rx2, $px2)}]
    set place [free_place [expr {$py1 + $clearance}] [expr {$py2 - $clearance}] $across_low $across_high $layer $net 0]
    set box [list $across_low $place $across_high [expr {$place + $strap}]]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire [$tech findLayer $layer] {*}$box STRIPE
  lassign $box sx1 sy1 sx2 sy2
  foreach {other_layer ox1 oy1 ox2 oy2} [list $ring_layer $rx1 $ry1 $rx2 $ry2 $pin_layer $px1 $py1 $px2 $py2] {
    if {$other_layer ne $layer} {
      via_array $swire $net [expr {max($sx1, $ox1)}] [expr {max($sy1, $oy1)}] [expr {min($sx2, $ox2)}] [expr {min($sy2, $oy2)}]
    }
  }
  puts [format "grid: %s joined to its ring on %s" [$inst getName] $layer]
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build_dir/5_grid_$net.rpt
}

save_stage 5_grid
