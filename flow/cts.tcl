foreach part {common place cts} {
  source [file dirname [info script]]/settings/$part.tcl
}
set_thread_count $threads
load_stage 8_place

source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc $constraints_dir/func.sdc
estimate_parasitics -placement
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  expr {[llength [$net getITerms]] - 1}
}

# read-data registers of each SRAM
set srams {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}
foreach sram $srams {
  set name [$sram getName]
  set read_flops($name) {}
  foreach pin [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only] {
    set inst [$block findInst [get_name [get_property $pin instance]]]
    if {$inst ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
      lappend read_flops($name) $inst
    }
  }
  puts "cts: $name has [llength $read_flops($name)] read-data registers"
}

# The SRAMs leave the tree while it is built and join it above their read-data
# registers afterwards, so that their clock never arrives after those registers'.
foreach sram $srams {
  [$sram findITerm A_CLK] disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -apply_ndr root_only

# SRAM clocks, sram_clock_levels or more above the nearest read-data register
foreach sram $srams {
  set name [$sram getName]
  set sram_box [$sram getBBox]
  set best ""
  set best_distance 1e12
  foreach flop $read_flops($name) {
    set distance [expr {abs([[$flop getBBox] xCenter] - [$sram_box xCenter]) \
      + abs([[$flop getBBox] yMin] - [$sram_box yMin])}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set net [[$best findITerm CLK] getNet]
  set target ""
  set levels 0
  while {$target eq ""} {
    set driver [driver_of $net]
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      break
    }
    incr levels
    if {$levels >= $sram_clock_levels && [load_count $net] < $clock_fanout_limit} {
      set target $net
    }
  }
  if {$target eq ""} {
    set target $net
  }
  [$sram findITerm A_CLK] connect $target
  puts "cts: $name clocked from [$target getName]"
}

# repair at both corners, with the tree in the constraints
source [file dirname [info script]]/modes.tcl
foreach mode $setup_modes {
  add_mode $mode
}
estimate_parasitics -placement

set report $build_dir/9_cts.rpt
proc report_sram_clocks {title} {
  set fd [open $::report a]
  puts $fd "$title\nSRAM clock pin against its read-data registers, slow corner, ns"
  puts $fd [format "%-72s %8s %8s %8s" instance sram first last]
  foreach sram $::srams {
    set name [$sram getName]
    set arrivals {}
    foreach flop $::read_flops($name) {
      lappend arrivals [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    puts $fd [format "%-72s %8.3f %8.3f %8.3f" $name \
      [get_property [get_pins $name/A_CLK] arrival_max_rise] \
      [lindex $arrivals 0] [lindex $arrivals end]]
  }
  close $fd
}
close [open $report w]
report_sram_clocks "after the tree"

repair_design
repair_timing -setup -setup_margin $setup_margin

# Shift joins for hold alone. Its flow constraints leave scan_en free, and its
# paths from scan_en to the scan outputs cannot meet setup by construction.
foreach mode $hold_modes {
  add_mode $mode
}
estimate_parasitics -placement
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin

# Hold repair leaves a few ends within its margin, mostly scan chain heads behind
# the link input pads. Each gets a delay cell of its own where setup has room.
set delay_count 0
foreach round {1 2 3} {
  set paths [find_timing_paths -path_delay min -slack_max $hold_margin \
    -group_path_count 200 -endpoint_path_count 1]
  set pins {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] || [get_property $pin slack_max] < $hold_delay_setup_room} {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  if {![llength $pins]} {
    break
  }
  foreach pin $pins {
    incr delay_count
    insert_buffer -buffer_cell $hold_delay_cell -load_pins [get_pins $pin] \
      -buffer_name hold_end_$delay_count -net_name hold_end_net_$delay_count
  }
  estimate_parasitics -placement
}
puts "cts: $delay_count delay cells at ends left by hold repair"
detailed_placement
check_placement -verbose

report_sram_clocks "after repair"
report_clock_skew -digits 3 >> $report
report_clock_latency -digits 3 >> $report
foreach mode [concat $setup_modes $hold_modes] {
  foreach corner {slow fast} {
    report_checks -scenes ${mode}_$corner -path_delay min_max -format slack_only >> $report
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

save_stage 9_cts
