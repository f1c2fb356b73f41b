foreach part {common place cts route finish revision2} {
  source [file dirname [info script]]/settings/$part.tcl
}
set_thread_count $threads
foreach lib $fast_libs {
  read_liberty $lib
}
foreach lib $slow_libs {
  read_liberty $lib
}
set base_dir $::env(ECO_BASE_DIR)
read_db $base_dir/12_eco.odb

source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
source [file dirname [info script]]/modes.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report $build_dir/12_eco.rpt
close [open $report w]

proc note {text} {
  puts $text
  set fd [open $::report a]
  puts $fd $text
  close $fd
}

# the start of the ECO, as sign-off compares it
write_def $build_dir/start.def
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# incremental global routes, with the adjustments of the base flow
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  foreach {layer adjustment} $sram_layer_adjustments {
    set_global_routing_region_adjustment $area -layer $layer -adjustment $adjustment
  }
}
global_route -start_incremental

# patched netlist
# The synthesized netlist of the patched RTL is flat, one cell per statement,
# with no assign. Cell and net names are as the netlist writes them, without
# the database's escapes.
set cell_master [dict create]
set cell_pins [dict create]
set net_driver [dict create]
set fd [open $netlist r]
set cell ""
while {[gets $fd line] >= 0} {
  if {[regexp {^  (sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s+\($} $line -> master name]} {
    set cell $name
    dict set cell_master $cell $master
    dict set cell_pins $cell {}
  } elseif {$cell ne "" && [regexp {^\s+\.(\w+)\(\\?([^ )]+)\s*\)} $line -> pin net]} {
    dict set cell_pins $cell $pin $net
    if {$pin in {Q Q_N X Y L_HI L_LO} || [string match ?_DOUT* $pin]} {
      dict set net_driver $net [list $cell $pin]
    }
  } elseif {[string match "*);" $line]} {
    set cell ""
  }
}
close $fd
note "patched netlist: [dict size $cell_master] cells"

proc is_register {master} {
  expr {[string match sg13g2_df* $master] || [string match sg13g2_sdf* $master]
    || [string match sg13g2_dl* $master] || [string match *lgcp* $master]
    || [string match RM_* $master]}
}

proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc db_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "revision 2: no cell $name in the database"
  }
  return $inst
}

# changed registers
set changed_cells {}
dict for {cell pins} $cell_pins {
  if {[is_register [dict get $cell_master $cell]] && [dict exists $pins Q]
      && [dict get $pins Q] in $changed_registers} {
    lappend changed_cells $cell
  }
}
if {[llength $changed_cells] != [llength $changed_registers]} {
  error "revision 2: [llength $changed_cells] of [llength $changed_registers] changed registers found in the patched netlist"
}

# new flops
# Each takes the scan twin of its cell. Clock, reset and scan pins are joined
# once the flops are placed.
set new_flops {}
set net_map [dict create]
foreach cell $changed_cells {
  if {[$block findInst [db_name $cell]] ne "NULL"} {
    continue
  }
  set master [dict get $cell_master $cell]
  set master [dict get $scan_swap $master]
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $cell]]
  set q_name [dict get $cell_pins $cell Q]
  set q_net [odb::dbNet_create $block [db_name $q_name]]
  [$inst findITerm Q] connect $q_net
  dict set net_map $q_name $q_net
  lappend new_flops $inst
}
note "new flops: [llength $new_flops]"

# nets of the patched netlist with a twin of equal function in the start netlist,
# whose nets the database keeps
set twins [dict create]
set fd [open $::env(ECO_TWINS) r]
while {[gets $fd line] >= 0} {
  dict set twins {*}[split $line " "]
}
close $fd

# fan-in cones of the changed registers
# A cone ends at registers, SRAMs and ports, whose outputs keep their names in
# the database, and at nets whose twin the database still holds, so that the
# start logic that the change leaves as it was stays in place. Buffers of
# synthesis are left out and repair buffers again.
set cone_cells {}
set cone_nets {}
proc trace_net {net} {
  while {[dict exists $::net_driver $net]} {
    lassign [dict get $::net_driver $net] cell pin
    if {![string match sg13g2_buf_* [dict get $::cell_master $cell]]} {
      break
    }
    set net [dict get $::cell_pins $cell A]
  }
  return $net
}
set stack {}
foreach cell $changed_cells {
  lappend stack [trace_net [dict get $cell_pins $cell D]]
}
set visited [dict create]
set reused 0
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[dict exists $visited $net]} {
    continue
  }
  dict set visited $net 1
  if {[dict exists $net_map $net]} {
    continue
  }
  if {[dict exists $twins $net]} {
    set twin [$block findNet [db_name [dict get $twins $net]]]
    if {$twin ne "NULL" && ![$twin isSpecial]} {
      dict set net_map $net $twin
      incr reused
      continue
    }
  }
  if {![dict exists $net_driver $net]} {
    error "revision 2: the cone reaches $net, which no cell drives"
  }
  lassign [dict get $net_driver $net] cell pin
  if {[is_register [dict get $cell_master $cell]]} {
    set iterm [[db_inst $cell] findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      error "revision 2: $cell/$pin has no net in the database"
    }
    dict set net_map $net [$iterm getNet]
    continue
  }
  lappend cone_cells $cell
  lappend cone_nets $net
  dict for {input input_net} [dict get $cell_pins $cell] {
    if {$input ni {Q Q_N X Y L_HI L_LO}} {
      lappend stack [trace_net $input_net]
    }
  }
}
note "cone: [llength $cone_cells] cells, [expr {[dict size $net_map] - [llength $new_flops] - $reused}] register outputs and $reused start nets at its edge"

# copy the cones
set added {}
set index 0
foreach net $cone_nets {
  dict set net_map $net [odb::dbNet_create $block $change_prefix[incr index]]
}
set index 0
foreach cell $cone_cells {
  set master [$db findMaster [dict get $cell_master $cell]]
  set inst [odb::dbInst_create $block $master ${change_prefix}cell_[incr index]]
  dict for {pin net} [dict get $cell_pins $cell] {
    [$inst findITerm $pin] connect [dict get $net_map [trace_net $net]]
  }
  lappend added $inst
}

# the changed registers take the new cones
set touched_nets {}
foreach cell $changed_cells {
  set inst [db_inst $cell]
  set d [$inst findITerm D]
  if {[$d getNet] ne "NULL"} {
    lappend touched_nets [$d getNet]
    $d disconnect
  }
  $d connect [dict get $net_map [trace_net [dict get $cell_pins $cell D]]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# dead logic
# A cell whose outputs drive nothing but antenna diodes is removed, and so in
# turn are the cells that fed only it.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell} {
      lappend loads $iterm
    }
  }
  return $loads
}
set removed {}
set removed_places {}
set removed_nets 0
set lost_pin [dict create]
foreach net $touched_nets {
  dict set lost_pin [$net getName] 1
}
set stack $touched_nets
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[llength [$net getBTerms]] > 0 || [llength [net_loads $net]] > 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [is_register [[$driver getMaster] getName]]
      || ![string match CORE* [[$driver getMaster] getType]]} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $antenna_cell} {
      lappend removed [$inst getName]
      lappend removed_places [$inst getName] [inst_centre $inst]
      odb::dbInst_destroy $inst
    }
  }
  lappend removed [$driver getName]
  lappend removed_places [$driver getName] [inst_centre $driver]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed_nets
  foreach input $inputs {
    dict set lost_pin [$input getName] 1
    if {[lsearch -exact $stack $input] < 0} {
      lappend stack $input
    }
  }
}
note "removed: [llength $removed] cells"

set new_cells [concat $added $new_flops]
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
global_connect

# first places
# Each new cell starts at the mean of the cells that drive its inputs and of
# those that its output drives, found over a few rounds since most of them are
# new too. Cells not yet placed start at the changed registers' centre.
set sum_x 0
set sum_y 0
set count 0
foreach cell $changed_cells {
  set inst [db_inst $cell]
  if {![dict exists $is_new [$inst getName]]} {
    lassign [inst_centre $inst] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
set centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
set where [dict create]
foreach inst $new_cells {
  dict set where [$inst getName] $centre
}
proc neighbour_xy {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {[$iterm getIoType] eq "INPUT" && [$other getIoType] ne "OUTPUT"} {
        continue
      }
      lappend others [$other getInst]
    }
    foreach other [lrange $others 0 19] {
      set name [$other getName]
      if {[dict exists $::where $name]} {
        lappend points [dict get $::where $name]
      } else {
        lappend points [inst_centre $other]
      }
    }
  }
  return $points
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set points [neighbour_xy $inst]
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    dict set where [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $new_cells {
  lassign [dict get $where [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# legal places, every other cell held
proc hold_start_cells {} {
  set ::held_status [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      dict set ::held_status [$inst getName] 1
      $inst setPlacementStatus LOCKED
    }
  }
}
proc release_start_cells {} {
  dict for {name value} $::held_status {
    [$::block findInst $name] setPlacementStatus PLACED
  }
}
proc place_new_cells {} {
  hold_start_cells
  detailed_placement -max_displacement $::change_displacement
  check_placement -verbose
  release_start_cells
}
place_new_cells

# clock, reset and scan enable of the new flops
# Each pin joins the nearest leaf net, with room, of the tree that serves the
# same net in the patched netlist, so the trees keep their fanout limit.
set tree_cache [dict create]
proc tree_nets {cell pin} {
  set wanted [dict get $::cell_pins $cell $pin]
  if {[dict exists $::tree_cache $pin $wanted]} {
    return [dict get $::tree_cache $pin $wanted]
  }
  set nets {}
  dict for {other pins} $::cell_pins {
    if {$other eq $cell || ![dict exists $pins $pin] || [dict get $pins $pin] ne $wanted} {
      continue
    }
    set inst [$::block findInst [db_name $other]]
    if {$inst eq "NULL" || [dict exists $::is_new [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  dict set ::tree_cache $pin $wanted [dict values $nets]
  dict values $nets
}
proc scan_enable_nets {clock_nets} {
  set nets {}
  foreach clock_net $clock_nets {
    foreach iterm [$clock_net getITerms] {
      set enable [[$iterm getInst] findITerm SCE]
      if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
        dict set nets [[$enable getNet] getName] [$enable getNet]
      }
    }
  }
  dict values $nets
}
# a buffer tree, from some of its nets up to its root
proc whole_tree {nets} {
  set found [dict create]
  foreach net $nets {
    dict set found [$net getName] $net
  }
  set stack $nets
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set input [[[$iterm getInst] findITerm A] getNet]
      if {$input ne "NULL" && ![dict exists $found [$input getName]]} {
        dict set found [$input getName] $input
        lappend stack $input
      }
    }
  }
  dict values $found
}
proc net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [inst_centre [$iterm getInst]]
    }
  }
  error "revision 2: net [$net getName] has no driver"
}
set join_candidates [dict create]
set new_tree_nets [dict create]
set tree_buffer_index 0
proc join_nearest {inst pin key nets {branch 0}} {
  if {![dict exists $::join_candidates $key]} {
    dict set ::join_candidates $key $nets
    dict set ::new_tree_nets $key {}
  }
  lassign [inst_centre $inst] x y
  set best ""
  set best_distance 0
  set candidates [dict get $::join_candidates $key]
  if {$branch} {
    set candidates [concat $candidates [dict get $::new_tree_nets $key]]
  }
  foreach net $candidates {
    if {[llength [net_loads $net]] >= $::tap_fanout_limit} {
      continue
    }
    lassign [net_driver_xy $net] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  # A tree with no room near the flop gets a new leaf buffer beside it, which
  # joins a start net of the tree in turn, so new buffers never chain.
  if {$branch && ($best eq "" || $best_distance > $::tap_distance * $::dbu)} {
    set index [incr ::tree_buffer_index]
    set buffer [odb::dbInst_create $::block [$::db findMaster $::tree_buffer] ${::change_prefix}tree_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set ::is_new [$buffer getName] 1
    set best [odb::dbNet_create $::block ${::change_prefix}tree_$index]
    [$buffer findITerm X] connect $best
    join_nearest $buffer A $key {}
    dict lappend ::new_tree_nets $key $best
  }
  if {$best eq ""} {
    error "revision 2: no net with room for [$inst getName]/$pin"
  }
  # the reset and scan-enable trees are held from repair, and are opened for the join alone
  set held [$best isDoNotTouch]
  $best setDoNotTouch 0
  [$inst findITerm $pin] connect $best
  $best setDoNotTouch $held
  return $best
}
set taps {}
foreach inst $new_flops {
  set cell [string map {\\ {}} [$inst getName]]
  set clock_nets [tree_nets $cell CLK]
  set clock_net [join_nearest $inst CLK clock $clock_nets]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      dict set taps [[$iterm getInst] getName] [$clock_net getName]
    }
  }
  # Every leaf of the reset and scan-enable trees is full, so those pins may
  # join a net nearer the root.
  join_nearest $inst RESET_B reset [whole_tree [tree_nets $cell RESET_B]] 1
  join_nearest $inst SCE scan_enable [whole_tree [scan_enable_nets $clock_nets]] 1
}
global_connect
place_new_cells
note "clock taps: [dict keys $taps]"

# scan chain
# The new flops form one run, in order of distance, inserted after the nearest
# start scan flop on the same clock leaves that is no synchronizer stage and
# whose output feeds one scan input alone, so the chain keeps one clock.
set flop_x 0
set flop_y 0
foreach inst $new_flops {
  lassign [inst_centre $inst] x y
  incr flop_x $x
  incr flop_y $y
}
set flop_x [expr {$flop_x / [llength $new_flops]}]
set flop_y [expr {$flop_y / [llength $new_flops]}]
set clock_names [lmap net [tree_nets [string map {\\ {}} [[lindex $new_flops 0] getName]] CLK] {$net getName}]
set anchor ""
set anchor_distance 0
foreach inst [$block getInsts] {
  set q [$inst findITerm Q]
  set clock [$inst findITerm CLK]
  if {[dict exists $is_new [$inst getName]] || [$inst findITerm SCD] eq "NULL" || $q eq "NULL"
      || [$q getNet] eq "NULL" || [[$clock getNet] getName] ni $clock_names} {
    continue
  }
  set synchronizer 0
  foreach pattern $synchronizer_stages {
    if {[string match $pattern [$inst getName]]} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    continue
  }
  set scan_loads {}
  foreach iterm [[$q getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend scan_loads $iterm
    }
  }
  if {[llength $scan_loads] != 1} {
    continue
  }
  lassign [inst_centre $inst] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$anchor eq "" || $distance < $anchor_distance} {
    set anchor $inst
    set anchor_distance $distance
    set anchor_load [lindex $scan_loads 0]
  }
}
if {$anchor eq ""} {
  error "revision 2: no scan flop to insert the new flops after"
}
set order {}
set left $new_flops
set from $anchor
while {[llength $left] > 0} {
  lassign [inst_centre $from] x y
  set best_index 0
  set best_distance -1
  set index 0
  foreach inst $left {
    lassign [inst_centre $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_index $index
      set best_distance $distance
    }
    incr index
  }
  set from [lindex $left $best_index]
  lappend order $from
  set left [lreplace $left $best_index $best_index]
}
set scan_net [[$anchor findITerm Q] getNet]
foreach inst $order {
  [$inst findITerm SCD] connect $scan_net
  set scan_net [[$inst findITerm Q] getNet]
}
$anchor_load disconnect
$anchor_load connect $scan_net
set successor [$anchor_load getInst]
note "scan: [llength $order] flops after [$anchor getName], before [$successor getName]"

# chain lengths
# The chain that holds the anchor is found by walking its scan inputs back to
# the first flop that the base chain list names.
set chains {}
set fd [open $base_dir/scan_chains.txt r]
while {[gets $fd line] >= 0} {
  lappend chains $line
}
close $fd
set firsts [lmap line $chains {lindex [split $line] 3}]
proc scan_source {inst} {
  set net [[$inst findITerm SCD] getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "revision 2: the chain breaks at [$net getName]"
    }
    if {[$driver findITerm SCD] ne "NULL"} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm D]
    }
    if {$input eq "NULL"} {
      error "revision 2: the chain passes [$driver getName], which has neither A nor D"
    }
    set net [$input getNet]
  }
}
set walk $anchor
for {set step 0} {$step < 100000 && [$walk getName] ni $firsts} {incr step} {
  set walk [scan_source $walk]
}
set chain_index [lsearch -exact $firsts [$walk getName]]
if {$chain_index < 0} {
  error "revision 2: the anchor's chain has no first flop in the chain list"
}
set fd [open $build_dir/scan_chains.txt w]
foreach line $chains {
  set fields [split $line]
  if {[lindex $fields 0] == $chain_index} {
    set line [join [lreplace $fields 2 2 [expr {[lindex $fields 2] + [llength $order]}]]]
  }
  puts $fd $line
}
close $fd
note "scan: chain $chain_index grows by [llength $order]"

# repair of the changed logic
# Every start cell, and every start net that the change does not touch, is held,
# so repair can only size the new cells and buffer the new and touched nets.
proc changed_nets {} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name value} $::lost_pin {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  return $nets
}
proc hold_start_logic {} {
  set ::held_nets {}
  set ::held_cells {}
  set open [changed_nets]
  foreach net [$::block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $open [$net getName]]} {
      $net setDoNotTouch 1
      lappend ::held_nets $net
    }
  }
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend ::held_cells $inst
    }
  }
}
proc release_start_logic {} {
  foreach net $::held_nets {
    $net setDoNotTouch 0
  }
  foreach inst $::held_cells {
    $inst setDoNotTouch 0
  }
}
proc repair_changed_logic {} {
  hold_start_logic
  repair_design
  repair_timing -setup -setup_margin $::change_setup_margin
  repair_timing -hold -setup_margin $::change_setup_margin -hold_margin $::change_hold_margin
  release_start_logic
  place_new_cells
}
proc route_changed_nets {} {
  set nets [changed_nets]
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  return [dict size $nets]
}

foreach mode [concat $setup_modes $hold_modes] {
  add_mode $mode
}
estimate_parasitics -placement
repair_changed_logic
global_connect
set rerouted [route_changed_nets]
note "global routes: $rerouted nets routed again"
estimate_parasitics -global_routing
set fd [open $report a]
puts $fd "\nglobal routes, after repair"
close $fd
foreach mode [concat $setup_modes $hold_modes] {
  foreach corner {slow fast} {
    report_checks -scenes ${mode}_$corner -path_delay min_max -format slack_only >> $report
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

detailed_route -output_drc $build_dir/12_eco_drc.rpt \
  -droute_end_iter $route_end_iteration -droute_time_limit $route_time_limit -verbose 1

# Antennas are repaired on the detailed routes alone, since a repair on global
# routes also moves start nets that hold the rule. Diodes and routes are repeated
# until it holds.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $build_dir/12_eco_antennas.rpt]
  note "antennas after detailed route, round $round: $violations nets"
  if {$violations == 0} {
    break
  }
  global_route -start_incremental
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  place_new_cells
  global_connect
  route_changed_nets
  detailed_route -output_drc $build_dir/12_eco_drc.rpt \
    -droute_end_iter $route_end_iteration -droute_time_limit $route_time_limit -verbose 1
}

# figures and the lists that sign-off's frozen check names
set cells_added 0
set fd [open $build_dir/12_eco_added.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    incr cells_added
    puts $fd "[$inst getName] [[$inst getMaster] getName] [inst_centre $inst]"
  }
}
close $fd
set fd [open $build_dir/12_eco_removed_places.txt w]
foreach {name place} $removed_places {
  puts $fd "$name $place"
}
close $fd
set fd [open $build_dir/12_eco_removed.txt w]
foreach name [lsort $removed] {
  puts $fd $name
}
close $fd
set fd [open $build_dir/12_eco_taps.txt w]
dict for {name net} $taps {
  puts $fd "$name $net"
}
close $fd
note "figures: cells added $cells_added, removed [llength $removed], nets routed again $rerouted, clock taps [dict size $taps]"

save_stage 12_eco
