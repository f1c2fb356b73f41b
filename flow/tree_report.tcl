foreach part {common floorplan place cts finish} {
  source [file dirname [info script]]/settings/$part.tcl
}
set corner $::env(CORNER)
set report_dir $::env(TREE_REPORT_DIR)
set corners {slow typ fast}
set wide_tree 500
set sections [list corners "clock trees" "earliest and latest clock sinks" "forwarded clock" "sram clocks" \
  "reset and scan-enable trees" "other nets over $wide_tree sinks" "tree sinks by pin" utilization]

# the three corners' reports into one table file, section by section
if {$corner eq "all"} {
  set rows {}
  set found {}
  foreach part $corners {
    if {![file exists $report_dir/$part.txt]} {
      puts "tree-report: no report for the $part corner"
      exit 1
    }
    set fd [open $report_dir/$part.txt]
    set section ""
    foreach line [split [read $fd] \n] {
      if {[regexp {^== (.*)$} $line -> section]} {
        dict lappend found $part $section
        set expect_header 1
        if {![dict exists $rows $section]} {
          dict set rows $section {}
        }
      } elseif {$line eq "" || $section eq ""} {
        continue
      } elseif {$expect_header} {
        set header($section) $line
        set expect_header 0
      } elseif {$line ni [dict get $rows $section]} {
        dict lappend rows $section $line
      }
    }
    close $fd
    foreach section $sections {
      if {![dict exists $found $part] || $section ni [dict get $found $part]} {
        puts "tree-report: the $part corner has no section $section"
        exit 1
      }
    }
  }
  set fd [open $::env(TREE_REPORT_FILE) w]
  puts $fd "Made by flow/tree_report.tcl (make tree-report) from $build_dir/final.odb, one session a corner."
  puts $fd "Constraints of mode func with propagated clocks. Arrivals are late rising edges with the"
  puts $fd "constraints' 5% derate, in ns. Reset, scan-enable and other trees are timed with the test pins free."
  foreach section $sections {
    puts $fd "\n== $section\n$header($section)"
    foreach line [dict get $rows $section] {
      puts $fd $line
    }
  }
  close $fd
  exit 0
}

# one corner a session: with several loaded, the forwarded clock's latency mixes them
set typ_libs [list \
  $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $pdk/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach words {64 256 512} {
  lappend typ_libs $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_${words}x64_c2_bm_bist_typ_1p20V_25C.lib
}
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
set corner_spefs [dict create slow final_slow.spef typ final.spef fast final_fast.spef]

foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $build_dir/final.odb
set block [ord::get_db_block]
if {[info exists ::env(TREE_REPORT_EDITS)] && $::env(TREE_REPORT_EDITS) ne ""} {
  puts "tree-report: editing the design with $::env(TREE_REPORT_EDITS)"
  source $::env(TREE_REPORT_EDITS)
}
read_spef $build_dir/[dict get $corner_spefs $corner]

set ::clock_tree_built 1
read_mode_constraints func

# Asking for an arrival before the timing graph exists crashes the timer, so time first.
sta::worst_slack -max

set clock_gate_cells {sg13g2_slgcp_* sg13g2_lgcp_*}
set reset_syncs {core u_core.u_core_reset link u_core.u_link_reset ring u_core.u_ring_reset}

set missing_figures {}
proc missing {what} {
  puts "tree-report: cannot compute $what"
  lappend ::missing_figures $what
}

# buffers and inverters by Liberty function, inverters marked 1
set tree_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set cell [get_lib_cells -quiet */[$master getName]]
    if {![llength $cell] || ![$master isCore]} {
      continue
    }
    if {[get_property $cell is_buffer]} {
      dict set tree_cells [$master getName] 0
    } elseif {[get_property $cell is_inverter]} {
      dict set tree_cells [$master getName] 1
    }
  }
}
if {![dict size $tree_cells]} {
  missing "the kit's buffers and inverters"
}

proc is_clock_gate {master} {
  foreach pattern $::clock_gate_cells {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc display {name} {
  return [string map {\\ {}} $name]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Everything below a net through buffers and inverters, and through clock gates when
# asked. Each sink is {iterm levels gates inverted}, with levels of buffers and inverters.
proc walk_tree {net {through_gates 0}} {
  set sinks {}
  set buffers 0
  set gates {}
  set queue [list [list $net 0 0 0]]
  for {set at 0} {$at < [llength $queue]} {incr at} {
    lassign [lindex $queue $at] net levels gated inverted
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $::tree_cells $master]} {
        incr buffers
        lappend queue [list [output_net $inst] [expr {$levels + 1}] $gated \
          [expr {$inverted ^ [dict get $::tree_cells $master]}]]
      } elseif {$through_gates && [is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates [$inst getName]
        lappend queue [list [output_net $inst] $levels [expr {$gated + 1}] $inverted]
      } else {
        lappend sinks [list $iterm $levels $gated $inverted]
      }
    }
  }
  return [dict create sinks $sinks buffers $buffers gates [lsort -unique $gates]]
}

# source of a net above buffers and inverters
proc tree_source {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![dict exists $::tree_cells [[$inst getMaster] getName]]} {
      return $driver
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

proc arrival {name {edge rise}} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return ""
  }
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc port_pad {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
      foreach side {p2c c2p} {
        set term [$pad findITerm $side]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
          return [list $pad $term]
        }
      }
    }
  }
  return NULL
}

set fd [open $report_dir/$corner.txt w]
puts $fd "== corners"
puts $fd [format "%-6s %-16s %s" corner parasitics "standard-cell Liberty"]
puts $fd [format "%-6s %-16s %s\n" $corner [dict get $corner_spefs $corner] [file tail [lindex [dict get $corner_libs $corner] 0]]]

# clock trees, from each clock's pad
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
set clock_rows {}
set clock_walks {}
set clock_pads {}
set extremes {}
foreach clock [lsort $clock_names] {
  if {[get_property [get_clocks $clock] is_generated]} {
    continue
  }
  set pad [port_pad [get_full_name [get_property [get_clocks $clock] sources]]]
  if {$pad eq "NULL"} {
    missing "the pad of $clock"
    continue
  }
  dict set clock_pads [[lindex $pad 0] getName] $clock
  set walk [walk_tree [[lindex $pad 1] getNet] 1]
  dict set clock_walks $clock $walk
  set arrivals {}
  set flop_arrivals {}
  set levels {}
  set others 0
  foreach sink [dict get $walk sinks] {
    lassign $sink iterm level
    if {![get_property [sta::find_pin [pin_name $iterm]] is_clock]} {
      incr others
      continue
    }
    set value [arrival [pin_name $iterm]]
    if {$value eq ""} {
      missing "the arrival of $clock at [display [pin_name $iterm]]"
      continue
    }
    lappend arrivals [list $value [pin_name $iterm]]
    lappend levels $level
    if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
      lappend flop_arrivals [list $value [pin_name $iterm]]
    }
  }
  if {![llength $arrivals]} {
    missing "the sinks of $clock"
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_sink
  lassign [lindex $arrivals end] latest latest_sink
  if {![llength $flop_arrivals]} {
    missing "the registers of $clock"
    continue
  }
  set flop_arrivals [lsort -real -index 0 $flop_arrivals]
  lassign [lindex $flop_arrivals 0] earliest_flop earliest_flop_sink
  set flop_skew [expr {[lindex $flop_arrivals end 0] - $earliest_flop}]
  foreach {extreme value sink} [list earliest $earliest $earliest_sink earliest_flop $earliest_flop $earliest_flop_sink \
      latest $latest $latest_sink] {
    lappend extremes [format "%-13s %-6s %-14s %8.3f  %s" $clock $corner $extreme $value [display $sink]]
  }
  lappend clock_rows [format "%-13s %-6s %6d %9.3f %9.3f %7.3f %9.3f %6d %7d %7d %5d %6d" \
    $clock $corner [llength $arrivals] $earliest $latest [expr {$latest - $earliest}] $flop_skew \
    [tcl::mathfunc::max {*}$levels] [median $levels] [dict get $walk buffers] \
    [llength [dict get $walk gates]] $others]
}

# forwarded clock, at its port and against the registers that launch its data
set forwarded {}
foreach name [lsort $clock_names] {
  set clock [get_clocks $name]
  if {![get_property $clock is_generated]} {
    continue
  }
  set pad [port_pad [get_full_name [get_property $clock sources]]]
  if {$pad eq "NULL"} {
    missing "the pad of $name"
    continue
  }
  lassign $pad pad_inst pad_term
  set levels ""
  dict for {master walk} $clock_walks {
    foreach sink [dict get $walk sinks] {
      if {[lindex $sink 0] eq $pad_term} {
        set levels [lindex $sink 1]
      }
    }
  }
  set at_pad [arrival [pin_name $pad_term]]
  set at_port [arrival [$pad_inst getName]/pad]

  # path ends go stale once arrivals are asked for, so take their start points first
  set starts {}
  foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 1000 -endpoint_path_count 1 -path_delay max] {
    set end_clock [$path_end target_clk]
    if {$end_clock ne "NULL" && [get_name $end_clock] eq $name} {
      lappend starts [get_full_name [get_property $path_end startpoint]]
    }
  }
  set launches {}
  foreach start $starts {
    foreach pin [get_pins -of_objects [get_cells -of_objects [sta::find_pin $start]]] {
      if {[get_property $pin is_register_clock]} {
        lappend launches [arrival [get_full_name $pin]]
      }
    }
  }
  if {$levels eq "" || $at_pad eq "" || $at_port eq "" || ![llength $launches] || "" in $launches} {
    missing "the forwarded clock $name"
    continue
  }
  set launches [lsort -real $launches]
  lappend clock_rows [format "%-13s %-6s %6d %9.3f %9.3f %7s %9s %6d %7d %7s %5s %6s" \
    $name $corner 1 $at_port $at_port - - $levels $levels - - -]
  lappend forwarded [format "%-13s %-6s %9.3f %9.3f %9d %9.3f %9.3f %9.3f" $name $corner $at_pad $at_port \
    [llength $launches] [lindex $launches 0] [lindex $launches end] [expr {[lindex $launches 0] - $at_pad}]]
}
if {![llength $forwarded]} {
  missing "a forwarded clock"
}

puts $fd "== clock trees"
puts $fd [format "%-13s %-6s %6s %9s %9s %7s %9s %6s %7s %7s %5s %6s" \
  clock corner sinks earliest latest skew flop_skew levels typical buffers gates others]
puts $fd [join $clock_rows \n]
puts $fd "\n== earliest and latest clock sinks"
puts $fd [format "%-13s %-6s %-14s %8s  %s" clock corner sink arrival pin]
puts $fd [join $extremes \n]
puts $fd "\n== forwarded clock"
puts $fd [format "%-13s %-6s %9s %9s %9s %9s %9s %9s" clock corner pad_in port registers first last offset]
puts $fd [join $forwarded \n]

# each SRAM's clock against its read-data registers, which it must not follow
puts $fd "\n== sram clocks"
puts $fd [format "%-72s %-6s %8s %8s %8s %9s %7s %s" sram corner clock first last registers margin status]
set srams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  incr srams
  set name [$inst getName]
  set arrivals {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
      continue
    }
    foreach sink [dict get [walk_tree [$iterm getNet]] sinks] {
      set load [[lindex $sink 0] getInst]
      set clock_term [$load findITerm CLK]
      if {[[[lindex $sink 0] getMTerm] getName] eq "D" && $clock_term ne "NULL"} {
        lappend arrivals [arrival [pin_name $clock_term]]
      }
    }
  }
  set at_sram [arrival $name/A_CLK]
  if {$at_sram eq "" || ![llength $arrivals] || "" in $arrivals} {
    missing "the read-data registers of [display $name]"
    continue
  }
  set arrivals [lsort -real $arrivals]
  set margin [expr {[lindex $arrivals 0] - $at_sram}]
  puts $fd [format "%-72s %-6s %8.3f %8.3f %8.3f %9d %7.3f %s" [display $name] $corner $at_sram \
    [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals] $margin [expr {$margin >= 0 ? "ok" : "LATE"}]]
}
if {$srams != 11} {
  missing "all eleven SRAMs ($srams found)"
}

# Reset, scan-enable and other wide trees are timed with the test pins free, since func
# holds them constant and the scan-enable tree would have no arrival.
unset_case_analysis [get_ports {test_mode scan_en bist_en}]

proc tree_row {label root corner} {
  set walk [walk_tree [$root getNet]]
  set sinks [dict get $walk sinks]
  set root_name [pin_name $root]
  set root_rise [arrival $root_name rise]
  set root_fall [arrival $root_name fall]
  set worst ""
  set untimed 0
  set levels {}
  set kinds {}
  foreach sink $sinks {
    lassign $sink iterm level gated inverted
    lappend levels $level
    regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {} pin
    dict incr kinds [[[$iterm getInst] getMaster] getName]/$pin
    set rise [arrival [pin_name $iterm] rise]
    set fall [arrival [pin_name $iterm] fall]
    if {$rise eq "" && $fall eq ""} {
      incr untimed
    }
    if {$inverted} {
      lassign [list $root_fall $root_rise] from_rise from_fall
    } else {
      lassign [list $root_rise $root_fall] from_rise from_fall
    }
    foreach to [list $rise $fall] from [list $from_rise $from_fall] {
      if {$to ne "" && $from ne "" && ($worst eq "" || $to - $from > $worst)} {
        set worst [expr {$to - $from}]
      }
    }
  }
  # a tie cell's tree is constant and has no delay
  set constant 1
  foreach iterm [[$root getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      set constant 0
    }
  }
  if {$constant} {
    set worst constant
  } elseif {![llength $sinks] || $worst eq "" || $untimed} {
    missing "the tree of $label at [display $root_name] ($untimed of [llength $sinks] sinks untimed)"
    return ""
  } else {
    set worst [format %.3f $worst]
  }
  set kinds [lsort -stride 2 -index 1 -integer -decreasing $kinds]
  set rest 0
  foreach {kind count} [lrange $kinds 16 end] {
    incr rest $count
  }
  if {$rest} {
    set kinds [concat [lrange $kinds 0 15] [list "other pins" $rest]]
  }
  foreach {kind count} $kinds {
    lappend ::sink_kinds [format "%-13s %-56s %-40s %7d" $label [display $root_name] $kind $count]
  }
  return [format "%-13s %-56s %-6s %6d %6d %7d %7d %8s" $label [display $root_name] $corner [llength $sinks] \
    [tcl::mathfunc::max {*}$levels] [median $levels] [dict get $walk buffers] $worst]
}
set sink_kinds {}
set tree_header [format "%-13s %-56s %-6s %6s %6s %7s %7s %8s" tree root corner sinks levels typical buffers delay]

puts $fd "\n== reset and scan-enable trees"
puts $fd $tree_header
set reported {}
dict for {domain prefix} $reset_syncs {
  set roots 0
  foreach inst [$block getInsts] {
    # the tree's own buffers carry the synchronizer's name too, and are no root
    if {![string match $prefix.* [$inst getName]] || [dict exists $::tree_cells [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set outside 0
      foreach sink [dict get [walk_tree [$iterm getNet]] sinks] {
        set load [lindex $sink 0]
        if {![string match $prefix.* [[$load getInst] getName]] && [[$load getMTerm] getName] ne "SCD"} {
          set outside 1
        }
      }
      if {$outside} {
        puts $fd [tree_row "$domain reset" $iterm $corner]
        lappend reported [$iterm getNet]
        incr roots
      }
    }
  }
  if {!$roots} {
    missing "the $domain reset tree"
  }
}

# the scan enable: the common source of the scan flops' SCE pins, fed by test_mode and scan_en
set test_pads {}
foreach port {test_mode scan_en} {
  set pad [port_pad $port]
  if {$pad ne "NULL"} {
    lappend test_pads [[lindex $pad 0] getName]
  }
}
set enable_sources {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$inst findITerm SCD] eq "NULL" || [$enable getNet] eq "NULL"} {
    continue
  }
  set source [tree_source [$enable getNet]]
  if {$source ne ""} {
    dict incr enable_sources $source
  }
}
set enable_roots 0
dict for {source count} $enable_sources {
  set feeds {}
  foreach iterm [[$source getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set above [tree_source [$iterm getNet]]
      if {$above ne ""} {
        lappend feeds [[$above getInst] getName]
      }
    }
  }
  if {[lsort $test_pads] eq [lsort -unique $feeds] && [llength $test_pads] == 2} {
    puts $fd [tree_row "scan enable" $source $corner]
    lappend reported [$source getNet]
    incr enable_roots
  }
}
if {!$enable_roots} {
  missing "the scan-enable tree"
}

# every other tree of more than wide_tree sinks, clocks aside
puts $fd "\n== [lindex $sections 6]"
puts $fd $tree_header
set wide 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [lsearch -exact $reported $net] >= 0} {
    continue
  }
  set driver [tree_source $net]
  if {$driver eq "" || [$driver getNet] ne $net} {
    continue
  }
  if {[is_clock_gate [[[$driver getInst] getMaster] getName]] || [dict exists $clock_pads [[$driver getInst] getName]]} {
    continue
  }
  set sinks [llength [dict get [walk_tree $net] sinks]]
  if {$sinks > $wide_tree} {
    puts $fd [tree_row other $driver $corner]
    incr wide
  }
}
if {!$wide} {
  puts $fd "none"
}

puts $fd "\n== tree sinks by pin"
puts $fd [format "%-13s %-56s %-40s %7s" tree root pin sinks]
puts $fd [join $sink_kinds \n]

# utilization by the plan's definition, as the floorplan check counts it
set dbu [$block getDefUnits]
set cell_area 0.0
set sram_area 0.0
set sram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set sram_area [expr {$sram_area + $area}]
    incr sram_count
  } elseif {[$master isCore] && ![string match sg13g2_fill* [$master getName]] \
      && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set reserve_area [expr {$reserve_side * $reserve_side}]
puts $fd "\n== utilization"
puts $fd [format "%12s %12s %12s %12s %11s" cells_um2 srams_um2 core_um2 reserve_um2 utilization]
if {$sram_count != 11 || $core_area <= $reserve_area} {
  missing "the utilization"
} else {
  puts $fd [format "%12.0f %12.0f %12.0f %12.0f %10.2f%%" $cell_area $sram_area $core_area $reserve_area \
    [expr {100.0 * ($cell_area + $sram_area) / ($core_area - $reserve_area)}]]
}
close $fd

if {[llength $missing_figures]} {
  puts "tree-report: $corner corner incomplete, [llength $missing_figures] figures missing"
  exit 1
}
puts "tree-report: $corner corner written to $report_dir/$corner.txt"
