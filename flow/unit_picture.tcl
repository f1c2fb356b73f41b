source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/floorplan.tcl

read_db $build_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# units by instance name, first match wins
set units {
  link_in   {u_core.u_link_rx.* u_core.u_input_fifo.*}
  decode    {u_core.u_trigger_path.u_record_decode.*}
  marker    {u_core.u_trigger_path.u_marker_lock.*}
  wait      {u_core.u_trigger_path.u_trigger_wait.*}
  interp    {u_core.u_trigger_path.u_interp.* u_core.u_trigger_path.u_dead_time.*}
  watermark {u_core.u_trigger_path.u_watermark.*}
  heap      {u_core.u_heap.*}
  link_out  {u_core.u_output_fifo.* u_core.u_link_tx.*}
  registers {u_core.u_reg_ring.* u_core.u_reg_file.* u_core.u_mbist.*}
  other     *
}
set legend {
  link_in   "#4e79a7" "input link and input FIFO"
  decode    "#a0cbe8" "record decode"
  marker    "#f28e2b" "marker lock and dividers"
  wait      "#e15759" "trigger wait"
  interp    "#59a14f" "interpolation and dead time"
  watermark "#edc948" "watermark"
  heap      "#b07aa1" "heap levels and stages"
  link_out  "#76b7b2" "output FIFO and output link"
  registers "#9c755f" "register ring, file and BIST"
  other     "#9a9a9a" "other (glue, tree and repair buffers)"
}
# cells that the tree builder and repair add, and gates that synthesis names without a hierarchy
set buffer_patterns {rebuffer* load_slew* fanout* hold* remap* max_cap* wire* clkbuf_* clkload* ANTENNA_*}
set anonymous_patterns [concat {_[0-9]*} $buffer_patterns]

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# standard cells by name, fill and decap aside
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set id [$inst getId]
  lappend cells $inst
  if {[matches $name $anonymous_patterns]} {
    continue
  }
  dict for {unit patterns} $units {
    if {[matches $name $patterns]} {
      set unit_of($id) $unit
      break
    }
  }
}
puts "unit-picture: [llength $cells] cells, [array size unit_of] named"

# Synthesis leaves gates without a hierarchy in their names, so each such cell takes the
# unit that most of its neighbours on small nets belong to, round by round.
set small_net 16
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > $small_net} {
    continue
  }
  set ids {}
  foreach iterm $iterms {
    lappend ids [[$iterm getInst] getId]
  }
  set net_unit ""
  set name [string map {\\ {}} [$net getName]]
  dict for {unit patterns} $units {
    if {$unit ne "other" && [matches $name $patterns]} {
      set net_unit $unit
      break
    }
  }
  foreach id $ids {
    foreach other $ids {
      if {$other != $id} {
        lappend neighbours($id) $other
      }
    }
    if {$net_unit ne ""} {
      lappend net_votes($id) $net_unit
    }
  }
}
set open {}
foreach inst $cells {
  set id [$inst getId]
  if {![info exists unit_of($id)]} {
    lappend open $id
  }
}
for {set round 1} {$round <= 50 && [llength $open]} {incr round} {
  set found {}
  set still {}
  foreach id $open {
    set votes {}
    if {[info exists net_votes($id)]} {
      foreach unit $net_votes($id) {
        dict incr votes $unit
      }
    }
    if {[info exists neighbours($id)]} {
      foreach other $neighbours($id) {
        if {[info exists unit_of($other)]} {
          dict incr votes $unit_of($other)
        }
      }
    }
    if {[dict size $votes]} {
      lappend found $id [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    } else {
      lappend still $id
    }
  }
  if {![llength $found]} {
    break
  }
  foreach {id unit} $found {
    set unit_of($id) $unit
  }
  set open $still
}
puts "unit-picture: [llength $open] cells left without a unit after [expr {$round - 1}] rounds"

# picture: die at the left, legend at the right, y upwards
set die [$block getDieArea]
set die_side [expr {double([$die dx]) / $dbu}]
set die_pixels 1200
set legend_width 360
set scale [expr {$die_pixels / $die_side}]
proc x {value} {
  return [format %.2f [expr {$value / double($::dbu) * $::scale}]]
}
proc y {value} {
  return [format %.2f [expr {$::die_pixels - $value / double($::dbu) * $::scale}]]
}
proc box {shape} {
  return "[x [$shape xMin]],[y [$shape yMax]] [x [$shape xMax]],[y [$shape yMin]]"
}

# Drawn at twice the size and scaled down, so that rows of cells under a pixel high
# blend instead of breaking up.
set fd [open $::env(PICTURE_DRAWING) w]
puts $fd "viewbox 0 0 [expr {2 * ($die_pixels + $legend_width)}] [expr {2 * $die_pixels}]"
puts $fd "scale 2,2"
puts $fd "stroke-antialias 0"
puts $fd "font DejaVu-Sans"
puts $fd "fill white rectangle 0,0 [expr {$die_pixels + $legend_width}],$die_pixels"
puts $fd "fill none stroke #c8c8c8 stroke-width 1 rectangle [box $die]"
set core [$block getCoreArea]
puts $fd "fill #f4f4f4 stroke #c8c8c8 rectangle [box $core]"

# pads, with the clock pads named
set clock_labels {}
puts $fd "stroke none fill #7a7a7a"
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  set shape [$inst getBBox]
  puts $fd "rectangle [box $shape]"
  if {[regexp {^u_pad_(.*clk)$} [$inst getName] -> clock]} {
    lappend clock_labels $clock $shape
  }
}
puts $fd "fill #202020 font-size 12"
foreach {clock shape} $clock_labels {
  set middle_x [expr {([x [$shape xMin]] + [x [$shape xMax]]) / 2}]
  set middle_y [expr {([y [$shape yMin]] + [y [$shape yMax]]) / 2}]
  if {[$shape yMax] > [$core yMax]} {
    puts $fd "text-anchor middle text $middle_x,[expr {[y [$shape yMax]] - 6}] '$clock'"
  } elseif {[$shape xMax] < [$core xMin]} {
    puts $fd "text-anchor end text [expr {[x [$shape xMin]] - 4}],[expr {$middle_y + 4}] '$clock'"
  } else {
    puts $fd "text-anchor start text [expr {[x [$shape xMax]] + 4}],[expr {$middle_y + 4}] '$clock'"
  }
}
puts $fd "text-anchor start"

# standard cells, by unit
set boxes {}
foreach inst $cells {
  set id [$inst getId]
  set drawn other
  if {[info exists unit_of($id)] && ![matches [$inst getName] $buffer_patterns]} {
    set drawn $unit_of($id)
  }
  dict lappend boxes $drawn [box [$inst getBBox]]
}
puts $fd "stroke none"
foreach {unit colour label} $legend {
  puts $fd "fill $colour"
  if {[dict exists $boxes $unit]} {
    foreach shape [dict get $boxes $unit] {
      puts $fd "rectangle $shape"
    }
  }
}

# analog reserve, SRAMs
set reserve_left [expr {[$core xMax] - round($reserve_side * $dbu)}]
set reserve_top [expr {[$core yMin] + round($reserve_side * $dbu)}]
puts $fd "fill none stroke #303030 stroke-width 1.5 stroke-dasharray 6 4"
puts $fd "rectangle [x $reserve_left],[y $reserve_top] [x [$core xMax]],[y [$core yMin]]"
puts $fd "stroke-dasharray none"
puts $fd "font-size 13 fill #303030 stroke none"
puts $fd "text [expr {[x $reserve_left] + 8}],[expr {[y $reserve_top] + 20}] 'analog reserve'"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {level([0-9]+)_ram} $name -> level]} {
    set label "heap level $level"
  } elseif {[regexp {u_(marker|pending)_([ab])\.} $name -> kind side]} {
    set label "$kind [string toupper $side]"
  } elseif {[string match *u_master.* $name]} {
    set label "master times"
  } else {
    set label [lindex [split $name .] end-1]
  }
  set shape [$inst getBBox]
  puts $fd "fill #ffffff fill-opacity 0.82 stroke #202020 stroke-width 2 rectangle [box $shape]"
  puts $fd "fill-opacity 1 fill #202020 stroke none font-size 17"
  set middle [expr {([$shape yMin] + [$shape yMax]) / 2}]
  puts $fd "text [expr {[x [$shape xMin]] + 10}],[expr {[y $middle] + 6}] '$label'"
}

# legend
set left [expr {$die_pixels + 24}]
set top 40
puts $fd "fill #202020 stroke none font-size 19 text $left,$top 'placed cells by unit'"
incr top 36
puts $fd "font-size 15"
foreach {unit colour label} $legend {
  set count [expr {[dict exists $boxes $unit] ? [llength [dict get $boxes $unit]] : 0}]
  puts $fd "fill $colour stroke #404040 stroke-width 1 rectangle $left,[expr {$top - 14}] [expr {$left + 22}],[expr {$top + 4}]"
  puts $fd "fill #202020 stroke none text [expr {$left + 32}],$top '$label'"
  puts $fd "fill #606060 text [expr {$left + 32}],[expr {$top + 18}] '[format {%d cells} $count]'"
  incr top 46
}
puts $fd "fill #7a7a7a stroke none rectangle $left,[expr {$top - 14}] [expr {$left + 22}],[expr {$top + 4}]"
puts $fd "fill #202020 text [expr {$left + 32}],$top 'pads'"
incr top 28
puts $fd "fill #ffffff stroke #202020 stroke-width 2 rectangle $left,[expr {$top - 14}] [expr {$left + 22}],[expr {$top + 4}]"
puts $fd "fill #202020 stroke none text [expr {$left + 32}],$top 'SRAMs'"
incr top 40
puts $fd "fill #606060 font-size 13"
puts $fd "text $left,$top '[format {die %.2f um square, north up} $die_side]'"
incr top 20
puts $fd "text $left,$top 'cells without a hierarchy in their name'"
incr top 17
puts $fd "text $left,$top 'take the unit of their neighbours'"
close $fd
puts "unit-picture: drawing written to $::env(PICTURE_DRAWING)"
