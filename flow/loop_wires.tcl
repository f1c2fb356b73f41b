foreach part {common place} {
  source [file dirname [info script]]/settings/$part.tcl
}
set_thread_count $threads
load_stage 8_place

source $rc_script
read_mode_constraints func
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# wire along a path: the distance from each pin to the next, in x and y
proc pin_place {pin} {
  set name [get_full_name $pin]
  set iterm [$::block findITerm $name]
  if {$iterm eq "NULL"} {
    return ""
  }
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc path_wire {path} {
  set length 0.0
  set last ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set place [pin_place $pin]
    if {$place ne "" && $last ne ""} {
      set length [expr {$length + abs([lindex $place 0] - [lindex $last 0]) + abs([lindex $place 1] - [lindex $last 1])}]
    }
    set last $place
  }
  return [expr {$length / double($::dbu)}]
}

# worst path from each SRAM's read-data registers, which starts the loops that
# close in one cycle
puts [format "%-24s %-72s %8s %6s %9s" sram "ends at" slack cells "wire um"]
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $sram]
  set registers [get_cells -of_objects [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat]]
  set paths [find_timing_paths -from [get_pins -of_objects $registers -filter "name == CLK"] -path_delay max]
  if {![llength $paths]} {
    puts "loop-wires: no path from the read data of $name"
    continue
  }
  set path [lindex $paths 0]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%-24s %-72s %8.3f %6d %9.0f" [lindex [split $name .] end-1] $end \
    [get_property $path slack] [expr {[llength [get_property $path points]] / 2}] [path_wire $path]]
}
