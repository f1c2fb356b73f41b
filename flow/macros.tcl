foreach part {common floorplan macros} {
  source [file dirname [info script]]/settings/$part.tcl
}
set_thread_count $threads
load_stage 2_pads

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# each SRAM by master and instance name
proc find_macro {pattern master_pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" && [string match $master_pattern [$master getName]] \
        && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master_pattern match $pattern"
  }
  return [lindex $found 0]
}

# columns fill from the top and bottom core edges, west flush left and east flush right
set placed {}
foreach column {west east} {
  set edge($column.top) $core_top
  set edge($column.bottom) $core_bottom
}
foreach entry $macro_plan {
  lassign $entry pattern master_pattern column end gap orientation
  set inst [find_macro $pattern $master_pattern]
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {$column eq "west"} {
    set x $core_left
  } else {
    set x [expr {$core_right - $width}]
  }
  # macros start on a row boundary (3.78 um), so that their halos cut whole rows
  if {$end eq "top"} {
    set y [expr {$edge($column.top) - $gap - $height}]
    set y [expr {$core_bottom + floor(($y - $core_bottom) / 3.78) * 3.78}]
    set edge($column.top) $y
  } else {
    set y [expr {$edge($column.bottom) + $gap}]
    set y [expr {$core_bottom + ceil(($y - $core_bottom) / 3.78) * 3.78}]
    set edge($column.bottom) [expr {$y + $height}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
  puts [format "macro %-12s %-45s %s at %.2f %.2f" $pattern [$inst getName] $orientation $x $y]
}

# every SRAM has a place in the plan
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [lsearch $placed $inst] < 0} {
    error "macros: [$inst getName] has no place in the plan"
  }
}
foreach column {west east} {
  if {$edge($column.bottom) + $back_gap > $edge($column.top)} {
    error "macros: the $column column overflows"
  }
}
if {$edge(east.top) - $back_gap < $core_bottom + $reserve_side} {
  error "macros: the east column reaches the analog reserve"
}

# halos, and no rows under the macros
foreach inst $placed {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {max($core_left, [$box xMin] / double($dbu) - $macro_halo)}] \
    [expr {max($core_bottom, [$box yMin] / double($dbu) - $macro_halo)}] \
    [expr {min($core_right, [$box xMax] / double($dbu) + $macro_halo)}] \
    [expr {min($core_top, [$box yMax] / double($dbu) + $macro_halo)}]]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 3_macros
