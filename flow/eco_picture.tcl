source [file dirname [info script]]/settings/common.tcl

read_db $build_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# cells that the change added, and the places of those it removed
proc read_places {path} {
  set places {}
  set fd [open $path r]
  while {[gets $fd line] >= 0} {
    set fields [split $line " "]
    lappend places [lrange $fields end-1 end]
  }
  close $fd
  return $places
}
set added_places {}
set fd [open $build_dir/12_eco_added.txt r]
while {[gets $fd line] >= 0} {
  set fields [split $line " "]
  lappend added_places [list [lindex $fields end-1] [lindex $fields end] [lindex $fields 1]]
}
close $fd
set removed_places [read_places $build_dir/12_eco_removed_places.txt]

# the die at the left, the changed area at the right, y upwards
set panel 900
set gap 40
set legend_height 90
set die [$block getDieArea]
set x_low [$die xMin]
set y_low [$die yMin]
set span [$die dx]
set zoom_low_x 1e12
set zoom_low_y 1e12
set zoom_high_x 0
set zoom_high_y 0
foreach place [concat $added_places $removed_places] {
  lassign $place x y
  set zoom_low_x [expr {min($zoom_low_x, $x)}]
  set zoom_low_y [expr {min($zoom_low_y, $y)}]
  set zoom_high_x [expr {max($zoom_high_x, $x)}]
  set zoom_high_y [expr {max($zoom_high_y, $y)}]
}
set margin [expr {40 * $dbu}]
set zoom_span [expr {max($zoom_high_x - $zoom_low_x, $zoom_high_y - $zoom_low_y) + 2 * $margin}]
set zoom_x [expr {($zoom_low_x + $zoom_high_x - $zoom_span) / 2}]
set zoom_y [expr {($zoom_low_y + $zoom_high_y - $zoom_span) / 2}]

proc view {left bottom span offset} {
  set ::view [list $left $bottom [expr {double($::panel) / $span}] $offset]
}
proc px {x} {
  lassign $::view left bottom scale offset
  format %.1f [expr {$offset + ($x - $left) * $scale}]
}
proc py {y} {
  lassign $::view left bottom scale offset
  format %.1f [expr {$::panel - ($y - $bottom) * $scale}]
}
# shapes are clipped to the panel
proc clip_x {value} {
  set offset [lindex $::view 3]
  expr {min(max($value, $offset), $offset + $::panel)}
}
proc clip_y {value} {
  expr {min(max($value, 0), $::panel)}
}
proc rect {x1 y1 x2 y2} {
  return "rectangle [clip_x [px $x1]],[clip_y [py $y2]] [clip_x [px $x2]],[clip_y [py $y1]]"
}
proc dot {fd colour x y} {
  set x_pixel [px $x]
  set y_pixel [py $y]
  if {$x_pixel != [clip_x $x_pixel] || $y_pixel != [clip_y $y_pixel]} {
    return
  }
  puts $fd "fill $colour rectangle [expr {$x_pixel - 1.5}],[expr {$y_pixel - 1.5}] [expr {$x_pixel + 1.5}],[expr {$y_pixel + 1.5}]"
}

set fd [open $::env(PICTURE_DRAWING) w]
puts $fd "viewbox 0 0 [expr {2 * $panel + $gap}] [expr {$panel + $legend_height}]"
puts $fd "stroke-antialias 0"
puts $fd "font DejaVu-Sans"
puts $fd "fill white rectangle 0,0 [expr {2 * $panel + $gap}] [expr {$panel + $legend_height}]"

proc draw_panel {fd} {
  set core [$::block getCoreArea]
  puts $fd "fill #f4f4f4 stroke #c8c8c8 stroke-width 1 [rect [$core xMin] [$core yMin] [$core xMax] [$core yMax]]"
  puts $fd "stroke none"
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[string match RM_IHPSG13_* [$master getName]] || [string match sg13g2_IOPad* [$master getName]]} {
      puts $fd "fill #b4b4b4 [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
    }
  }
  foreach place $::removed_places {
    lassign $place x y
    dot $fd #4e79a7 $x $y
  }
  foreach place $::added_places {
    lassign $place x y master
    set colour #e15759
    if {[string match sg13g2_sdf* $master]} {
      set colour #202020
    }
    dot $fd $colour $x $y
  }
}

view $x_low $y_low $span 0
puts $fd "fill none stroke #c8c8c8 stroke-width 1 [rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
draw_panel $fd
puts $fd "fill none stroke #202020 stroke-width 1 [rect $zoom_x $zoom_y [expr {$zoom_x + $zoom_span}] [expr {$zoom_y + $zoom_span}]]"

view $zoom_x $zoom_y $zoom_span [expr {$panel + $gap}]
draw_panel $fd
puts $fd "fill none stroke #202020 stroke-width 1 [rect $zoom_x $zoom_y [expr {$zoom_x + $zoom_span}] [expr {$zoom_y + $zoom_span}]]"

# legend
set y_text [expr {$panel + 30}]
puts $fd "stroke none font-size 16"
set x_text 20
foreach {colour label} [list #e15759 "added cells ([llength $added_places], flag flops in black)" #4e79a7 "removed cells ([llength $removed_places])" #b4b4b4 "SRAMs and pads"] {
  puts $fd "fill $colour rectangle $x_text,[expr {$y_text - 12}] [expr {$x_text + 14}],[expr {$y_text + 2}]"
  puts $fd "fill #202020 text [expr {$x_text + 22}],$y_text '$label'"
  incr x_text 420
}
puts $fd "fill #202020 text 20,[expr {$y_text + 30}] 'right: the changed area, [format %.0f [expr {double($zoom_span) / $dbu}]] um square, marked at the left'"
close $fd
puts "eco-picture: [llength $added_places] added, [llength $removed_places] removed"
