foreach part {common floorplan} {
  source [file dirname [info script]]/settings/$part.tcl
}
set_thread_count $threads
load_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_side [expr {[[$block getDieArea] xMax] / double($dbu)}]
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# supply nets of cells, SRAMs and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# pad rows outside the bond pads
set ring_offset [expr {$seal_ring_width + $bond_pad_size}]
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $ring_offset

# slots: equal gaps between the corner cells, or packed against one end
proc place_edge {row pads low high anchor {pitch ""}} {
  set count [llength $pads]
  set free [expr {$high - $low - $count * $::pad_width}]
  switch $anchor {
    low {
      if {$pitch eq ""} {
        set gap [expr {$free / $count}]
      } else {
        set gap [expr {$pitch - $::pad_width}]
      }
      set start $low
    }
    high {
      set gap [expr {$free / $count}]
      set start [expr {$low + $gap}]
    }
    default {
      set gap [expr {$free / ($count + 1)}]
      set start [expr {$low + $gap}]
    }
  }
  set index 0
  foreach pad $pads {
    set left [expr {$start + $index * ($gap + $::pad_width)}]
    if {$anchor eq "low"} {
      set left [expr {ceil($left)}]
    } else {
      set left [expr {floor($left)}]
    }
    place_pad -row $row -location $left [string map {[ \\[ ] \\]} $pad]
    incr index
  }
}

set pads_low [expr {$ring_offset + $pad_depth}]
set pads_high [expr {$die_side - $pads_low}]
set reserve_top [expr {$core_bottom + $reserve_side}]
set reserve_left [expr {$core_right - $reserve_side}]
place_edge IO_WEST $pads_west $pads_low $pads_high middle
place_edge IO_NORTH $pads_north $pads_low $pads_high middle
set east_low [expr {$reserve_top + $reserve_pad_clearance}]
if {$east_link_pitch eq ""} {
  place_edge IO_EAST $pads_east $east_low $pads_high low
} else {
  set link_count [expr {[lsearch -exact $pads_east u_pad_link_out_valid] + 1}]
  set link_high [expr {$east_low + $link_count * $east_link_pitch}]
  place_edge IO_EAST [lrange $pads_east 0 [expr {$link_count - 1}]] $east_low $link_high low $east_link_pitch
  place_edge IO_EAST [lrange $pads_east $link_count end] $link_high $pads_high middle
}
place_edge IO_SOUTH $pads_south $pads_low [expr {$reserve_left - $reserve_pad_clearance}] high

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$pad_fillers
}
connect_by_abutment

set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pad_cells
# each port's one pin is its bond pad, where the package is bonded
place_io_terminals IO_BOND_*/pad
remove_io_rows
global_connect

save_stage 2_pads
