foreach part {common place} {
  source [file dirname [info script]]/settings/$part.tcl
}
set_thread_count $threads
set mode $::env(MODE)
load_stage 8_place

source $rc_script
read_mode_constraints $mode
estimate_parasitics -placement

set report $build_dir/timing/$mode.rpt
file mkdir [file dirname $report]
set fd [open $report w]
puts $fd "placed, slow corner, mode $mode, ideal clocks, wires by placement"
close $fd
check_setup -verbose >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
set fd [open $build_dir/timing/$mode.summary w]
puts $fd [format "%-8s %9.3f %10.3f %9.3f %10.3f" $mode \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] \
  [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns]]
close $fd
puts [format "timing %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $mode \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] \
  [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns]]

# worst setup paths by unit, the hierarchy below u_core down to two levels
proc unit_of {pin} {
  if {[get_property $pin is_port]} {
    return "chip"
  }
  set parts [split [get_full_name [get_property $pin instance]] .]
  if {[lindex $parts 0] ne "u_core"} {
    return "chip"
  }
  set parts [lrange $parts 1 end-1]
  if {[llength $parts] == 0} {
    return "core"
  }
  return [join [lrange $parts 0 1] .]
}
set worst [lrange [lsort -real -index 0 [lmap path \
  [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1] \
  {list [get_property $path slack] $path}]] 0 19]
set fd [open $build_dir/timing/$mode.paths w]
puts $fd [format "%8s %6s  %-36s %-36s %s" slack cells "start unit" "end unit" "start -> end"]
foreach entry $worst {
  set path [lindex $entry 1]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set cells -1
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr cells
    }
  }
  puts $fd [format "%8.3f %6d  %-36s %-36s %s -> %s" [lindex $entry 0] $cells \
    [unit_of $start] [unit_of $end] [get_full_name $start] [get_full_name $end]]
}
close $fd
