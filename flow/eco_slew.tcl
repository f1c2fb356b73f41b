foreach part {common place cts route finish} {
  source [file dirname [info script]]/settings/$part.tcl
}
set_thread_count $threads

# The repair after routing reads the layout tool's own extraction, at the slow
# and fast corners only. Long nets round the SRAMs read slower at sign-off, so
# every SRAM input is checked again at all three corners, on wires extracted as
# sign-off extracts them.
foreach lib [concat $fast_libs $typ_libs] {
  read_liberty $lib
}
load_stage 12_eco_hold

source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set report $build_dir/12_eco_slew.rpt

set corners {slow typ fast}
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
foreach corner $corners {
  read_spef -name $corner $build_dir/12_eco_hold_$corner.spef
}
set modes [concat $setup_modes $hold_modes]
foreach mode $modes {
  set_mode $mode
  read_sdc $constraints_dir/$mode.sdc
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libs $corner] -spef $corner
  }
}

# limit and slew of one pin over a corner's scenes, from the slew check's rows
proc pin_slew {pin net scenes} {
  set text $::build_dir/12_eco_slew_net.txt
  report_check_types -max_slew -net $net -scenes $scenes -max_count 1000 -digits 4 -no_line_splits > $text
  set fd [open $text r]
  set lines [split [read $fd] \n]
  close $fd
  file delete $text
  set name [get_full_name $pin]
  set worst {}
  foreach line $lines {
    if {[lindex $line 0] ne $name} {
      continue
    }
    if {[llength $line] != 5 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
      error "slew: row not understood for $name: $line"
    }
    set ratio [expr {[lindex $line 2] / [lindex $line 1]}]
    if {$worst eq "" || $ratio > [lindex $worst 0]} {
      set worst [list $ratio [lindex $line 1] [lindex $line 2]]
    }
  }
  return $worst
}

# Only pins whose worst slew comes near the least limit that any SRAM view
# states are checked corner by corner, since each check takes a tenth of a second.
set least_limit {}
foreach lib [concat $slow_libs $typ_libs $fast_libs] {
  if {![string match *RM_IHPSG13_* $lib]} {
    continue
  }
  set fd [open $lib r]
  foreach {all limit} [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)"?} [read $fd]] {
    if {$least_limit eq "" || $limit < $least_limit} {
      set least_limit $limit
    }
  }
  close $fd
}
if {$least_limit eq ""} {
  error "slew: no max_transition in the SRAM views"
}
set screen [expr {(1 - $sram_slew_margin) * $least_limit}]

# SRAM inputs within the margin of their limit
set fd [open $report w]
puts $fd "SRAM inputs at [expr {100 * (1 - $sram_slew_margin)}]% of their slew limit or more"
puts $fd [format "%-8s %-8s %-8s %s" corner limit slew pin]
set checked 0
set screened 0
set close_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [get_property $pin slew_max] eq ""} {
    continue
  }
  # clock pins are the tree's, and tied pins have no driver to check
  if {[get_property $pin is_clock]} {
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0 || [string match "*tie*" [get_property [get_cells -of_objects $drivers] ref_name]]} {
    continue
  }
  incr checked
  if {[get_property $pin slew_max] < $screen} {
    continue
  }
  incr screened
  foreach corner $corners {
    set scenes {}
    foreach mode $modes {
      lappend scenes ${mode}_$corner
    }
    set worst [pin_slew $pin $net $scenes]
    if {$worst eq ""} {
      error "slew: no slew check at [get_full_name $pin] for the $corner corner"
    }
    if {[lindex $worst 0] >= 1 - $sram_slew_margin} {
      puts $fd [format "%-8s %-8.4f %-8.4f %s" $corner [lindex $worst 1] [lindex $worst 2] [get_full_name $pin]]
      if {[lsearch -exact $close_pins $pin] < 0} {
        lappend close_pins $pin
      }
    }
  }
}
puts $fd "SRAM inputs checked: $checked, $screened of them at each corner (worst slew $screen ns or more)"
puts $fd "SRAM inputs buffered: [llength $close_pins]"
close $fd
if {$checked == 0} {
  error "slew: no SRAM input was checked"
}

# A buffer beside the pin, outside the SRAM's pin edge, leaves the long wire a
# small load and drives the pin over a few microns.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$row_height getHeight] / double([$block getDbUnitsPerMicron])}]
global_route -start_incremental
foreach pin $close_pins {
  set iterm [$block findITerm [get_full_name $pin]]
  set macro [[$iterm getInst] getBBox]
  set units [$block getDbUnitsPerMicron]
  set pin_box [$iterm getBBox]
  set x [expr {(([$pin_box xMin] + [$pin_box xMax]) / 2.0) / $units}]
  set pin_y [expr {(([$pin_box yMin] + [$pin_box yMax]) / 2.0) / $units}]
  set bottom [expr {[$macro yMin] / double($units)}]
  set top [expr {[$macro yMax] / double($units)}]
  if {$pin_y - $bottom < $top - $pin_y} {
    set y [expr {$bottom - 2 * $row_height}]
  } else {
    set y [expr {$top + $row_height}]
  }
  insert_buffer -load_pins $pin -buffer_cell $sram_pin_buffer -location [list $x $y] \
    -buffer_name sram_slew -net_name sram_slew
}

# routing is left as it was when no pin was close to its limit
if {[llength $close_pins] > 0} {
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $build_dir/12_eco_slew_drc.rpt \
    -droute_end_iter $route_end_iteration -droute_time_limit $route_time_limit -verbose 1
} else {
  global_route -end_incremental
}
foreach corner $corners {
  file delete $build_dir/12_eco_hold_$corner.spef
}
file delete $build_dir/12_eco_hold.def

save_stage 12_eco
