set corner $::env(CORNER)
set report_dir $::env(LINK_WINDOW_DIR)
set forwarded_clock link_out_clk
set pins link_out_valid
for {set bit 0} {$bit < 16} {incr bit} {
  lappend pins "link_out_data\[$bit\]"
}

# both corners into one table, judged against the receiver's window
if {$corner eq "all"} {
  # The receiver's setup time and the board's skew must fit in the output delay.
  set output_delay 5.0
  set number {(-?[0-9]+\.[0-9]+)}
  set missing 0
  foreach part {fast slow} {
    if {![file exists $report_dir/$part.txt]} {
      puts "link-window: no results for the $part corner"
      exit 2
    }
    set fd [open $report_dir/$part.txt]
    foreach line [split [string trim [read $fd]] \n] {
      if {[regexp "^clock $forwarded_clock period $number arrival $number\$" $line -> period($part)]} {
        continue
      }
      if {[regexp "^(\\S+) +$part +$number +$number +$number +$number\$" $line -> pin rise fall clock difference] \
          && $pin in $pins && ![info exists window($part,$pin)]} {
        set window($part,$pin) $difference
      } elseif {![string match "pin *" $line]} {
        puts "link-window: unparsed line in the $part results: $line"
        set missing 1
      }
    }
    close $fd
    if {![info exists period($part)]} {
      puts "link-window: no forwarded clock in the $part results"
      set missing 1
    }
    foreach pin $pins {
      if {![info exists window($part,$pin)]} {
        puts "link-window: no $part figure for $pin"
        set missing 1
      }
    }
  }
  if {$missing} {
    exit 2
  }

  set latest_limit [expr {$period(slow) - $output_delay}]
  set earliest_pin [lindex $pins 0]
  set latest_pin [lindex $pins 0]
  set rows {}
  foreach pin $pins {
    lappend rows [format "%-18s %15.3f %15.3f" $pin $window(fast,$pin) $window(slow,$pin)]
    if {$window(fast,$pin) < $window(fast,$earliest_pin)} {
      set earliest_pin $pin
    }
    if {$window(slow,$pin) > $window(slow,$latest_pin)} {
      set latest_pin $pin
    }
  }
  set earliest $window(fast,$earliest_pin)
  set latest $window(slow,$latest_pin)

  set verdicts {}
  set status 0
  if {$earliest < 0.0} {
    lappend verdicts [format "FAIL earliest change %.3f ns at %s, before the edge" $earliest $earliest_pin]
    set status 1
  } else {
    lappend verdicts [format "pass earliest change %.3f ns at %s, at least 0" $earliest $earliest_pin]
  }
  if {$latest > $latest_limit} {
    lappend verdicts [format "FAIL latest settling %.3f ns at %s, after %.3f" $latest $latest_pin $latest_limit]
    set status 1
  } else {
    lappend verdicts [format "pass latest settling %.3f ns at %s, at most %.3f" $latest $latest_pin $latest_limit]
  }

  set fd [open $::env(LINK_WINDOW_FILE) w]
  puts $fd "Made by checks/link_window.tcl (make link-window) from the routed chip, one session a corner."
  puts $fd "Mode func, propagated clocks, extracted wires, the constraints' derates and 10 pF loads."
  puts $fd "Times in ns from the rising edge of $forwarded_clock at its pin: earliest data against the"
  puts $fd "latest clock at the fast corner, latest data against the earliest clock at the slow corner."
  puts $fd [format "The limits are 0 and the period less the output delay (%.1f - %.1f = %.1f ns).\n" \
    $period(slow) $output_delay $latest_limit]
  puts $fd [format "%-18s %15s %15s" pin earliest_change latest_settling]
  puts $fd [join $rows \n]
  puts $fd [format "%-18s %15.3f %15.3f\n" worst $earliest $latest]
  puts $fd [join $verdicts \n]
  close $fd
  exit $status
}

foreach part {common place cts finish} {
  source [file dirname [info script]]/../flow/settings/$part.tcl
}

# earliest data against the latest clock at fast, the reverse at slow
if {$corner eq "fast"} {
  lassign [list $fast_libs min max] corner_libs data_side clock_side
} elseif {$corner eq "slow"} {
  lassign [list $slow_libs max min] corner_libs data_side clock_side
} else {
  puts "link-window: unknown corner $corner"
  exit 2
}

foreach lib $corner_libs {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $build_dir/final_$corner.spef

set ::clock_tree_built 1
read_sdc $constraints_dir/func.sdc
if {[info exists ::env(LINK_WINDOW_EDITS)] && $::env(LINK_WINDOW_EDITS) ne ""} {
  puts "link-window: editing the design with $::env(LINK_WINDOW_EDITS)"
  source $::env(LINK_WINDOW_EDITS)
}

# The timer crashes on an arrival asked for before its graph is built, so time the design first.
sta::worst_slack -max

set missing 0
proc missing {what} {
  puts "link-window: cannot compute $what"
  set ::missing 1
}

proc arrival {name side edge} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return ""
  }
  set value [get_property $pin arrival_${side}_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# forwarded clock at its own pin
set clock [get_clocks -quiet $forwarded_clock]
set period ""
set clock_arrival ""
if {[llength $clock]} {
  set period [get_property $clock period]
  set clock_arrival [arrival [get_full_name [get_property $clock sources]] $clock_side rise]
}
if {$clock_arrival eq ""} {
  missing "the arrival of $forwarded_clock"
}

# The arrival of a pin is its worst over every clock, so each pin's worst path must be
# launched by link_clk and checked against the forwarded clock.
set rows {}
foreach name $pins {
  set port [get_ports -quiet $name]
  if {![llength $port]} {
    missing "the pin $name"
    continue
  }
  set clocks {}
  foreach path_end [find_timing_paths -to $port -path_delay $data_side] {
    foreach end {startpoint_clock endpoint_clock} {
      set end_clock [get_property $path_end $end]
      lappend clocks [expr {$end_clock eq "NULL" ? "none" : [get_name $end_clock]}]
    }
  }
  if {$clocks ne [list link_clk $forwarded_clock]} {
    missing "the path to $name, from and to clocks {$clocks}"
    continue
  }
  set rise [arrival $name $data_side rise]
  set fall [arrival $name $data_side fall]
  if {$rise eq "" || $fall eq "" || $clock_arrival eq ""} {
    missing "the arrival at $name"
    continue
  }
  set data [expr {$data_side eq "min" ? min($rise, $fall) : max($rise, $fall)}]
  lappend rows [format "%-18s %-6s %9.3f %9.3f %9.3f %10.3f" $name $corner $rise $fall $clock_arrival \
    [expr {$data - $clock_arrival}]]
}
if {$missing} {
  exit 2
}

set fd [open $report_dir/$corner.txt w]
puts $fd [format "clock %s period %.3f arrival %.3f" $forwarded_clock $period $clock_arrival]
puts $fd [format "%-18s %-6s %9s %9s %9s %10s" pin corner data_rise data_fall clock difference]
puts $fd [join $rows \n]
close $fd
puts "link-window: $corner corner written to $report_dir/$corner.txt"
