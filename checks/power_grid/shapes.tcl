set nets {VDD VSS}

read_db $::env(POWER_GRID_DB)
set block [ord::get_db_block]
set out [open $::env(POWER_GRID_SHAPES) w]
puts $out "units [$block getDbUnitsPerMicron]"

proc rect {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# core and placement blockages, for the drop pictures
puts $out [join [list core {*}[rect [$block getCoreArea]]]]
foreach blockage [$block getBlockages] {
  puts $out [join [list blockage {*}[rect [$blockage getBBox]]]]
}

foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }

  # straps, rings and rails
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        puts $out [join [list wire $name [[$box getTechLayer] getName] {*}[rect $box] [string map {" " _} [$box getWireShapeType]]]]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] x y
      set cuts 0
      set cut_box {}
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        set placed [list [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] \
          [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]]
        if {[$layer getType] ne "CUT"} {
          puts $out [join [list wire $name [$layer getName] {*}$placed ENCLOSURE]]
          continue
        }
        set cut_layer [$layer getName]
        incr cuts
        if {$cut_box eq {}} {
          set cut_box $placed
        } else {
          lassign $cut_box x0 y0 x1 y1
          lassign $placed a0 b0 a1 b1
          set cut_box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        }
      }
      puts $out [join [list via $name $cut_layer {*}$cut_box $cuts [$via getName]]]
    }
  }

  # pins of cells, pads and macros
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]]} {
      set kind cell
    } else {
      set kind [expr {[$master isBlock] ? "macro" : "pad"}]
      puts $out [join [list cell $name $kind [$inst getName] [$master getName] {*}[rect [$inst getBBox]]]]
    }
    foreach pair [$iterm getGeometries] {
      lassign $pair layer box
      puts $out [join [list pin $name [$layer getName] {*}[rect $box] $kind [$inst getName]]]
    }
  }

  # block pins, where the supply enters
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out [join [list pin $name [[$box getTechLayer] getName] {*}[rect $box] port [$bterm getName]]]
      }
    }
  }
}
close $out
