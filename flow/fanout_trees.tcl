source [file dirname [info script]]/settings/trees.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc has_inputs {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# the sinks behind a net, and the buffers between
proc sinks_through_buffers {net} {
  set sinks {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [master_of $inst]]} {
        lappend buffers $inst
        lappend nets [[output_of $inst] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $buffers]
}

# the same through inverters as well
proc logical_sinks {net} {
  set count 0
  foreach sink [lindex [sinks_through_buffers $net] 0] {
    set inst [$sink getInst]
    if {[string match sg13g2_inv_* [master_of $inst]]} {
      incr count [logical_sinks [[output_of $inst] getNet]]
    } else {
      incr count
    }
  }
  return $count
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set capacitance [get_property [get_property [sta::db_to_sta_pin $iterm] liberty_port] capacitance]
  return [list $iterm [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $capacitance]
}

# groups of at most size points, by halving the wider side of their box again and again
proc cluster {points size} {
  set count [llength $points]
  if {$count <= $size} {
    return [list $points]
  }
  set groups [expr {($count + $size - 1) / $size}]
  set low_groups [expr {$groups / 2}]
  set low_count [expr {round(double($count) * $low_groups / $groups)}]
  set low_count [expr {max($low_count, $count - ($groups - $low_groups) * $size)}]
  set low_count [expr {min($low_count, $low_groups * $size)}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -real -index [expr {$x_span >= $y_span ? 1 : 2}] $points]
  return [concat [cluster [lrange $points 0 $low_count-1] $size] [cluster [lrange $points $low_count end] $size]]
}

proc tree_buffer_for {load} {
  foreach {cell limit} $::tree_buffers {
    if {$load <= $limit} {
      break
    }
  }
  return $cell
}

proc move_to {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# One buffer per cluster, at its centre, level by level up to a single root. The
# tree's nets and cells are kept from later repair, which would chain them again,
# but the net from the driver to the root stays free.
proc build_tree {sinks prefix} {
  set points [lmap iterm $sinks {pin_point $iterm}]
  set levels 0
  set tree {}
  while {1} {
    incr levels
    set groups [cluster $points $::tree_fanout]
    set next {}
    foreach group $groups {
      set xs [lmap point $group {lindex $point 1}]
      set ys [lmap point $group {lindex $point 2}]
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
      set wire [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set load [expr {$::tree_wire_factor * $wire * $::tree_wire_cap}]
      foreach point $group {
        set load [expr {$load + [lindex $point 3]}]
      }
      set pins [lmap point $group {sta::db_to_sta_pin [lindex $point 0]}]
      set buffer [insert_buffer -buffer_cell [tree_buffer_for $load] -load_pins $pins \
        -location [list $x $y] -buffer_name $prefix -net_name ${prefix}_net]
      set inst [sta::sta_to_db_inst $buffer]
      lappend tree $buffer [sta::db_to_sta_net [[output_of $inst] getNet]]
      lappend next [pin_point [$inst findITerm A]]
    }
    set points $next
    # marked only once the tree stands, as insert_buffer takes no load on a marked cell
    if {[llength $groups] == 1} {
      foreach object $tree {
        set_dont_touch $object
      }
      return [list $levels [expr {[llength $tree] / 2}] $x $y]
    }
  }
}

# A tree for the net's sinks, with the buffers of synthesis taken out first. An
# inverter among the sinks gets a tree of its own and moves to that tree's root,
# so that the long wire stays in this tree. Returns the root's place, if any: that
# of the net's own tree, or else of its inverter's tree.
proc tree_net {net prefix} {
  lassign [sinks_through_buffers $net] sinks buffers
  if {[llength $buffers]} {
    remove_buffers [lmap inst $buffers {sta::db_inst_to_sta $inst}]
  }
  set inverted_root {}
  foreach sink $sinks {
    set inst [$sink getInst]
    if {[string match sg13g2_inv_* [master_of $inst]]} {
      set root [tree_net [[output_of $inst] getNet] $prefix]
      if {[llength $root]} {
        move_to $inst {*}$root
        set inverted_root $root
      }
    }
  }
  if {[llength $sinks] <= $::tree_fanout} {
    return $inverted_root
  }
  lassign [build_tree $sinks $prefix] levels count x y
  set driver [tree_driver $net]
  set line [format "%-40s %-48s %7d %7d %7d %7d" [$net getName] \
    [[$driver getInst] getName]/[[$driver getMTerm] getName] [llength $sinks] [llength $buffers] $count $levels]
  puts $::tree_report $line
  puts "trees: $line"
  return [list $x $y]
}

# A gate that takes all its inputs from pads, as the shift enable's NAND of
# test_mode and scan_en does, moves to its tree's root like a reset synchronizer.
# Its inputs are then the pads' own point-to-point nets. Left beside its pads,
# with the root 1.3 mm away and another sink 2 mm away, the shift enable's
# nand2_2 came back from repair with a chain of four inverters ahead of its tree.
proc pad_fed {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    set driver [tree_driver $net]
    if {$driver eq "" || ![string match sg13g2_IOPad* [master_of [$driver getInst]]]} {
      return {}
    }
  }
  return [list $inst]
}

# tree roots
# Each reset synchronizer moves to its tree's root with all its cells. Left beside
# its pad, the 2.4 mm to the core reset's root came back from repair as a chain of
# 14 buffers.
set tree_roots {}
foreach pin [get_pins $tree_reset_drivers] {
  set driver [sta::sta_to_db_pin $pin]
  set scope [file rootname [[$driver getInst] getName]]
  set cells {}
  foreach inst [$block getInsts] {
    if {[string first $scope. [$inst getName]] == 0} {
      lappend cells $inst
    }
  }
  dict set tree_roots [[$driver getNet] getName] [list $driver $cells]
}
foreach net [$block getNets] {
  set driver [tree_driver $net]
  if {$driver eq "" || [dict exists $tree_roots [$net getName]]} {
    continue
  }
  set inst [$driver getInst]
  if {[regexp {^sg13g2_(buf|inv)_} [master_of $inst]] || ![has_inputs $inst]} {
    continue
  }
  if {[logical_sinks $net] >= $tree_min_sinks && ![llength [get_property [sta::db_to_sta_pin $driver] clocks]]} {
    dict set tree_roots [$net getName] [list $driver [pad_fed $inst]]
  }
}

set tree_report [open $build_dir/8_place_trees.rpt w]
puts $tree_report [format "%-40s %-48s %7s %7s %7s %7s" net driver sinks removed buffers levels]
dict for {name root} $tree_roots {
  lassign $root driver cells
  set source [[$driver getInst] getName]
  set prefix [expr {[string first . $source] > 0 ? "[file rootname $source].tree" : "tree_$name"}]
  set location [tree_net [$driver getNet] $prefix]
  if {[llength $location]} {
    foreach inst $cells {
      move_to $inst {*}$location
    }
  }
}
close $tree_report
