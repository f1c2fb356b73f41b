foreach part {common floorplan macros scan place} {
  source [file dirname [info script]]/../flow/settings/$part.tcl
}

# targets of the plan
set edge_counts {west 22 north 18 east 14 south 14}
set port_edges {
  link_clk west link_in_valid west link_in_data* west
  core_clk north ring_clk north *_rst_n north ring_in north ring_out north
  test_mode north scan_en north bist_* north
  link_out_clk east link_out_valid east
  {link_out_data\[[0-7]\]} east {link_out_data\[*\]} south
}
set allowed_orientations {R0 MX}
set sram_count 11
set chain_domains {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 link_clk 7 ring_clk}
set routing_range {Metal2 TopMetal2}
set planned_utilization [expr {100.0 * $target_utilization}]
set reserve_size 300.0
set pad_clearance 200.0
set utilization_tolerance 1.0
set max_scan_enable_loads 32
set reset_sources {u_core.u_core_reset.u_bypass u_core.u_link_reset.u_bypass u_core.u_ring_reset.u_bypass}
set max_tree_levels 8

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
# the placed design, or the layout that CHECK_DEF names (an ECO's final DEF)
set check_def $build_dir/8_place.def
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  set check_def $::env(CHECK_DEF)
}
read_def $check_def
set block [ord::get_db_block]
set dbu [$block getDefUnits]

if {[info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne ""} {
  puts "check: editing the design with $::env(CHECK_EDITS)"
  source $::env(CHECK_EDITS)
}

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "pass $message"
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_side [um [$die dx]]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set reserve [list [expr {$core_right - $reserve_size}] $core_bottom $core_right [expr {$core_bottom + $reserve_size}]]

proc overlaps {box other} {
  lassign $box x1 y1 x2 y2
  lassign $other u1 v1 u2 v2
  return [expr {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2}]
}
proc distance {box other} {
  lassign $box x1 y1 x2 y2
  lassign $other u1 v1 u2 v2
  set dx [expr {max(0.0, max($u1 - $x2, $x1 - $u2))}]
  set dy [expr {max(0.0, max($v1 - $y2, $y1 - $v2))}]
  return [expr {hypot($dx, $dy)}]
}
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# die and core
if {abs([um [$die dx]] - [um [$die dy]]) > 0.01} {
  fail "die is [um [$die dx]] by [um [$die dy]] um, not square"
} else {
  pass [format "square die of %.2f um" $die_side]
}

# utilization by the plan's definition
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } elseif {[$master isCore] && ![string match sg13g2_fill* [$master getName]] \
      && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - $reserve_size * $reserve_size}]
set utilization [expr {100.0 * ($cell_area + $sram_area) / $free_area}]

# The clock tree and timing repair are still to come, so the placed figure may lie below
# the plan by up to their planned growth, never above it.
set lowest [expr {$planned_utilization / (1.0 + $tree_and_repair_growth) - $utilization_tolerance}]
set highest [expr {$planned_utilization + $utilization_tolerance}]
set message [format "utilization %.1f%% placed, planned %.1f%% after tree and repair (%.1f%% to %.1f%% at placement)" \
  $utilization $planned_utilization $lowest $highest]
if {$utilization < $lowest || $utilization > $highest} {
  fail $message
} else {
  pass $message
}

# analog reserve: no cell, hard blockages for placement and every routing layer
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [box_of $inst] $reserve]} {
    lappend intruders [$inst getName]
  }
}
if {[llength $intruders]} {
  fail "[llength $intruders] instances in the reserve, such as [lindex $intruders 0]"
} else {
  pass "no instance in the reserve"
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set region [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {![$blockage isSoft] && [distance $region $reserve] == 0 \
      && [lindex $region 0] <= [lindex $reserve 0] && [lindex $region 1] <= [lindex $reserve 1] \
      && [lindex $region 2] >= [lindex $reserve 2] && [lindex $region 3] >= [lindex $reserve 3]} {
    set placement_blocked 1
  }
}
if {$placement_blocked} {
  pass "reserve is a hard placement blockage"
} else {
  fail "reserve has no hard placement blockage"
}
set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set region [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[lindex $region 0] <= [lindex $reserve 0] && [lindex $region 1] <= [lindex $reserve 1] \
      && [lindex $region 2] >= [lindex $reserve 2] && [lindex $region 3] >= [lindex $reserve 3]} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer $routing_layers {
  if {$layer ni $blocked_layers} {
    lappend open_layers $layer
  }
}
if {[llength $open_layers]} {
  fail "reserve is open to routing on $open_layers"
} else {
  pass "reserve is blocked on every routing layer"
}

# pads: count and order by edge, clearance from the reserve
set ring_inner [expr {$seal_ring_width + $bond_pad_size + $pad_depth}]
proc edge_of {box} {
  lassign $box x1 y1 x2 y2
  set inner $::ring_inner
  set far [expr {$::die_side - $inner}]
  if {$x2 <= $inner + 1.0} {
    return west
  } elseif {$x1 >= $far - 1.0} {
    return east
  } elseif {$y1 >= $far - 1.0} {
    return north
  } elseif {$y2 <= $inner + 1.0} {
    return south
  }
  return core
}
foreach {edge count} $edge_counts {
  set found($edge) {}
}
set too_close {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_IOPad* $master]} {
    continue
  }
  set box [box_of $inst]
  set edge [edge_of $box]
  if {$edge eq "core"} {
    fail "pad [$inst getName] is not in the ring"
    continue
  }
  if {[regexp {_(west|north|east|south)_[0-9]+$} [$inst getName] -> planned]} {
    set signal "supply"
  } else {
    set signal [[[$inst findITerm pad] getNet] getName]
    set planned ""
    foreach {pattern side} $port_edges {
      if {[string match $pattern [string map {\\ {}} $signal]]} {
        set planned $side
        break
      }
    }
  }
  if {$planned ne $edge} {
    fail "pad [$inst getName] ($signal) is on the $edge edge, not $planned"
  }
  set along [expr {$edge in {west east} ? [lindex $box 1] : [lindex $box 0]}]
  lappend found($edge) [list [string map {\\ {}} [$inst getName]] $along]
  if {[distance $box $reserve] < $pad_clearance} {
    lappend too_close [format "%s (%.1f um)" [$inst getName] [distance $box $reserve]]
  }
}
if {[llength $too_close]} {
  fail "pads within $pad_clearance um of the reserve: $too_close"
} else {
  pass "no pad within $pad_clearance um of the reserve"
}
foreach {edge count} $edge_counts {
  set order {}
  foreach entry [lsort -real -index 1 $found($edge)] {
    lappend order [lindex $entry 0]
  }
  set planned [set pads_$edge]
  if {[llength $order] != $count} {
    fail "$edge edge holds [llength $order] pads, not $count"
  } elseif {$order ne [list {*}$planned]} {
    fail "$edge edge pads are not in the planned order: $order"
  } else {
    pass "$edge edge holds its $count pads in order"
  }
}
set unjoined {}
foreach inst [$block getInsts] {
  if {![regexp {^u_pad_(vdd|vss)_} [$inst getName] -> kind]} {
    continue
  }
  set pad [$inst getBBox]
  set hit 0
  foreach swire [[$block findNet [string toupper $kind]] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < [$pad xMax] && [$box xMax] > [$pad xMin] && [$box yMin] < [$pad yMax] && [$box yMax] > [$pad yMin]} {
        set hit 1
      }
    }
  }
  if {!$hit} {
    lappend unjoined [$inst getName]
  }
}
if {[llength $unjoined]} {
  fail "supply pads without a strap to the core ring: $unjoined"
} else {
  pass "every supply pad has a strap to the core ring"
}
set east_slots [lsort -real -index 1 $found(east)]
if {[lindex $east_slots 0 0] ne "u_pad_link_out_clk"} {
  fail "the lowest east slot holds [lindex $east_slots 0 0], not the forwarded clock"
} else {
  pass "forwarded clock in the lowest east slot"
}

# SRAMs: count and orientation
if {[llength $srams] != $sram_count} {
  fail "[llength $srams] SRAMs, not $sram_count"
}
set turned {}
foreach inst $srams {
  if {[$inst getOrient] ni $allowed_orientations} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
if {[llength $turned]} {
  fail "SRAMs not in $allowed_orientations: $turned"
} else {
  pass "[llength $srams] SRAMs, all in $allowed_orientations"
}

# routing layers of the flow
lassign [split $signal_layers -] lowest highest
if {[list $lowest $highest] ne $routing_range} {
  fail "signal routing on $lowest to $highest, not [join $routing_range { to }]"
} else {
  pass "signal routing on [join $routing_range { to }]"
}
lassign [split $clock_layers -] clock_lowest clock_highest
if {[lsearch $routing_layers $clock_lowest] < [lsearch $routing_layers $lowest] \
    || [lsearch $routing_layers $clock_highest] > [lsearch $routing_layers $highest]} {
  fail "clock routing on $clock_layers leaves the signal range"
}
set untracked {}
foreach layer [lrange $routing_layers [lsearch $routing_layers $lowest] [lsearch $routing_layers $highest]] {
  if {[$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]] eq "NULL"} {
    lappend untracked $layer
  }
}
if {[llength $untracked]} {
  fail "no routing tracks on $untracked"
}

# scan chains, traced through the netlist
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    if {[dict exists $::clock_pads [$source getName]]} {
      return [dict get $::clock_pads [$source getName]]
    }
    set net "NULL"
    foreach pin {CLK A} {
      set input [$source findITerm $pin]
      if {$input ne "NULL" && $input ne ""} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}
# scan data pins and scan output muxes behind a net, through repair buffers
# repair may put buffers, delay cells or inverter pairs behind a chain link; a
# load reached through an odd number of inverters would invert the shift data
proc scan_loads {net} {
  set loads {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "A1" && [lsearch $::scan_muxes $inst] >= 0)} {
        if {$inverted} {
          lappend loads "inverted:[$inst getName]"
        } else {
          lappend loads $inst
        }
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        lappend nets [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $loads
}
set twins [dict values $scan_swap]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $twins} {
    incr scan_flops
  }
}
set scan_muxes {}
foreach {chain domain} $chain_domains {
  lappend scan_muxes [$block findInst [format $scan_out_cell $chain]]
}
set chained 0
set chains_found 0
foreach {chain domain} $chain_domains {
  set pad [$block findInst [string map {[ \\[ ] \\]} [format $scan_in_pad $chain]]]
  set net [[$pad findITerm p2c] getNet]
  set mux [$block findInst [format $scan_out_cell $chain]]
  set length 0
  set domains {}
  set last ""
  set broken ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set broken "[llength $loads] scan loads behind [$net getName]"
      break
    }
    if {[string match inverted:* [lindex $loads 0]]} {
      set broken "shift data inverted on its way to [string range [lindex $loads 0] 9 end]"
      break
    }
    if {[lindex $loads 0] eq $mux} {
      break
    }
    set last [lindex $loads 0]
    dict incr domains [clock_domain $last]
    incr length
    set net [[$last findITerm Q] getNet]
    if {$net eq "NULL" || $length > 100000} {
      set broken "ends at [$last getName]"
      break
    }
  }
  if {$broken ne ""} {
    fail "chain $chain: $broken"
    continue
  }
  incr chains_found
  incr chained $length
  if {[dict keys $domains] ne [list $domain]} {
    fail "chain $chain mixes clocks: $domains"
  } elseif {[string match $sync_first_stage_pattern [$last getName]]} {
    fail "chain $chain ends on a synchronizer's first stage, [$last getName]"
  } else {
    pass "chain $chain: $length flops on $domain"
  }
}
if {$chains_found != [dict size $chain_domains]} {
  fail "$chains_found of [dict size $chain_domains] chains are whole"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
} else {
  pass "all $scan_flops scan flops are on a chain"
}
# scan enable: every scan flop's SCE reaches, through buffers and inverter pairs alone,
# the gate that drives the scan output muxes' select (test_mode and scan_en), on nets of
# few loads; an odd number of inverters on the way counts as another source
proc enable_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return [expr {$inverted ? "inverted:[$source getName]" : [$source getName]}]
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}
set enable_root [enable_source [[[$block findInst [lindex $scan_enable_pin 0]] findITerm [lindex $scan_enable_pin 1]] getNet]]
set stray_enables 0
set enable_nets {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || $enable eq "" || [$inst findITerm SCD] in {NULL {}}} {
    continue
  }
  set net [$enable getNet]
  if {$net eq "NULL" || $enable_root eq "" || [enable_source $net] ne $enable_root} {
    incr stray_enables
  } else {
    dict set enable_nets [$net getName] [expr {[llength [$net getITerms]] - 1}]
  }
}
set widest 0
dict for {name loads} $enable_nets {
  set widest [expr {max($widest, $loads)}]
}
if {$enable_root eq ""} {
  fail "the scan output muxes' select has no driver"
} elseif {$stray_enables} {
  fail "$stray_enables scan flops take their scan enable from elsewhere than $enable_root"
} elseif {$widest > $max_scan_enable_loads} {
  fail "a scan enable net drives $widest pins, no buffer tree"
} else {
  pass "every scan enable comes from $enable_root through buffers, at most $widest pins a net"
}

# reset and scan-enable trees: buffers and inverters from each source to every sink
# Delay cells that hold repair puts ahead of a tree are passed over, as they are no level of it.
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc tree_levels {net} {
  set sinks 0
  set nearest 1000000
  set deepest -1
  set deepest_sink ""
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net level
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend nets [list [[output_of $inst] getNet] [expr {$level + 1}]]
      } elseif {[string match sg13g2_dlygate* $master]} {
        lappend nets [list [[output_of $inst] getNet] $level]
      } else {
        incr sinks
        set nearest [expr {min($nearest, $level)}]
        if {$level > $deepest} {
          set deepest $level
          set deepest_sink "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  return [list $sinks $nearest $deepest $deepest_sink]
}
set tree_sources $reset_sources
if {$enable_root ne ""} {
  lappend tree_sources [string map {inverted: {}} $enable_root]
}
foreach source $tree_sources {
  set inst [$block findInst $source]
  if {$inst eq "NULL"} {
    fail "no tree source $source"
    continue
  }
  lassign [tree_levels [[output_of $inst] getNet]] sinks nearest deepest deepest_sink
  if {$deepest > $max_tree_levels} {
    fail "tree of $source: $deepest levels to $deepest_sink, over the bound of $max_tree_levels"
  } else {
    pass "tree of $source: $sinks sinks, $nearest to $deepest levels"
  }
}

if {$failures} {
  puts "check-floorplan: $failures failed"
  exit 1
}
puts "check-floorplan: passed"
