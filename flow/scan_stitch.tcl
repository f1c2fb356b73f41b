foreach part {common scan} {
  source [file dirname [info script]]/settings/$part.tcl
}
set_thread_count $threads
load_stage 6_global

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock domain of a flop: up its clock net through buffers, inverters and clock gates to a pad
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

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by domain
set twins [dict values $scan_swap]
foreach {chain domain} $scan_chains {
  set flops($domain) {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $twins} {
    continue
  }
  set domain [clock_domain $inst]
  if {![info exists flops($domain)]} {
    error "scan: [$inst getName] is clocked from '$domain', which has no chain"
  }
  lappend flops($domain) [list $inst {*}[center $inst]]
}

# a domain with several chains is cut into bands of equal count, south to north
foreach {chain domain} $scan_chains {
  lappend chains_of($domain) $chain
}
foreach domain [array names chains_of] {
  set members [lsort -integer -index 2 $flops($domain)]
  set count [llength $chains_of($domain)]
  set total [llength $members]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members_of([lindex $chains_of($domain) $band]) [lrange $members $first $last]
  }
}

# order: columns from west to east, up and down in turn, so that each chain runs from
# the scan inputs on the west edge towards its output on the east edge
set dbu [$block getDefUnits]
set column_width [expr {round($scan_column_width * $dbu)}]
set report [open $build_dir/scan_chains.txt w]
foreach {chain domain} $scan_chains {
  set columns [dict create]
  foreach member $members_of($chain) {
    dict lappend columns [expr {[lindex $member 1] / $column_width}] $member
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set sorted [lsort -integer -index 2 [dict get $columns $column]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    foreach member $sorted {
      lappend order [lindex $member 0]
    }
    set upward [expr {!$upward}]
  }

  # no chain ends on the first stage of a synchronizer: move such flops to the front
  for {set moves 0} {$moves < [llength $order]} {incr moves} {
    if {![string match $sync_first_stage_pattern [[lindex $order end] getName]]} {
      break
    }
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  # scan in from the pad, then flop to flop
  set scan_in [[[$block findInst [string map {[ \\[ ] \\]} [format $scan_in_pad $chain]]] findITerm p2c] getNet]
  set previous $scan_in
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_${chain}_[$inst getName]"]
      $output connect $previous
    }
  }

  # the last flop replaces the tie on the scan output mux
  set mux [$block findInst [format $scan_out_cell $chain]]
  set tie [$block findInst [format $scan_tie_cell $chain]]
  set select [$mux findITerm A1]
  set tie_net [$select getNet]
  $select disconnect
  if {$tie ne "NULL"} {
    odb::dbInst_destroy $tie
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }
  $select connect $previous

  puts $report [format "%d %s %d %s %s" $chain $domain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts [format "scan: chain %d, %s, %d flops" $chain $domain [llength $order]]
}
close $report

save_stage 7_stitch
