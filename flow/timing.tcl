foreach part {common place} {
  source [file dirname [info script]]/settings/$part.tcl
}
set_thread_count $threads
set mode $::env(MODE)
load_stage 8_place

source $rc_script
read_sdc $constraints_dir/$mode.sdc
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
