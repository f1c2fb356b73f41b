foreach part {common floorplan place} {
  source [file dirname [info script]]/settings/$part.tcl
}
set_thread_count $threads
load_stage 8_place

set check_dir $::env(CHECK_DIR)
file mkdir $check_dir
set block [ord::get_db_block]
set dbu [$block getDefUnits]

if {[info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne ""} {
  puts "check: editing the design with $::env(CHECK_EDITS)"
  source $::env(CHECK_EDITS)
}

set failures 0
proc fail {check message} {
  puts "FAIL $check: $message"
  incr ::failures
}
proc pass {check message} {
  puts "pass $check: $message"
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}
proc box_text {box} {
  return "([um [$box xMin]], [um [$box yMin]]) to ([um [$box xMax]], [um [$box yMax]]) um"
}

# constraints of every mode: no warning while they are read, above all of an object
# that matches nothing, and a clean check_setup
source $rc_script
foreach mode $modes {
  sta::redirect_string_begin
  read_mode_constraints $mode -mode $mode
  set warnings [string trim [sta::redirect_string_end]]
  if {$warnings ne ""} {
    puts $warnings
    fail sdc "$mode: [llength [split $warnings \n]] warnings while reading the constraints"
  } else {
    pass sdc "$mode: read without a warning"
  }
}
foreach mode $modes {
  define_scene $mode -mode $mode -liberty $slow_libs
}
estimate_parasitics -placement
foreach mode $modes {
  set_mode $mode
  set report $check_dir/check_setup_$mode.txt
  check_setup -verbose > $report
  set fd [open $report]
  set findings [string trim [read $fd]]
  close $fd
  if {$findings ne ""} {
    puts $findings
    fail constrained "$mode: check_setup has findings, listed in $report"
  } else {
    pass constrained "$mode: check_setup is clean"
  }
}

# macros: inside the core, on the manufacturing grid, apart, R0 or MX, clear of the reserve
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlap {box other} {
  lassign $box x1 y1 x2 y2
  lassign $other u1 v1 u2 v2
  return [expr {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2}]
}
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set reserve_edge [expr {round($reserve_side * $dbu)}]
set reserve [list [expr {[$core xMax] - $reserve_edge}] [$core yMin] [$core xMax] [expr {[$core yMin] + $reserve_edge}]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [corners $box] x1 y1 x2 y2
  if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
    fail macro "$name at [box_text $box] leaves the core"
    incr illegal
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail macro "$name at ([um $x], [um $y]) um is off the [um $grid] um grid"
    incr illegal
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail macro "$name is turned [$inst getOrient]"
    incr illegal
  }
  if {[overlap [corners $box] $reserve]} {
    fail macro "$name at [box_text $box] enters the reserve"
    incr illegal
  }
  foreach other $macros {
    if {[$other getName] > $name && [overlap [corners $box] [corners [$other getBBox]]]} {
      fail macro "$name overlaps [$other getName]"
      incr illegal
    }
  }
}
if {$illegal == 0} {
  pass macro "[llength $macros] macros placed legally"
}

# supplies: the grid of each net in one piece, and every supply pin on a net
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $check_dir/power_grid_$net.rpt} result] || $result != 1} {
    fail supply "$net is not connected, see $check_dir/power_grid_$net.rpt"
  } else {
    pass supply "$net is connected"
  }
}
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins]} {
  fail supply "[llength $open_pins] supply pins on no net, such as [lindex $open_pins 0]"
} else {
  pass supply "every supply pin is on a net"
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: all flow checks pass"
