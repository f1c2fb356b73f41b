foreach part {common place cts finish} {
  source [file dirname [info script]]/settings/$part.tcl
}
set mode $::env(MODE)
set corner $::env(CORNER)

foreach lib [expr {$corner eq "fast" ? $fast_libs : $slow_libs}] {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $build_dir/final_$corner.spef

# as at sign-off, with the tree built
set ::clock_tree_built 1
read_sdc $constraints_dir/$mode.sdc

set report $build_dir/routed_timing/$mode.$corner.rpt
file mkdir [file dirname $report]
set fd [open $report w]
puts $fd "routed, $corner corner, mode $mode, propagated clocks, extracted wires"
close $fd
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $report
report_clock_skew -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# each SRAM clock against its read-data registers, which it must not follow
set fd [open $report a]
puts $fd [format "\n%-72s %8s %8s %8s" "SRAM clock arrival, late (ns)" sram first last]
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  set name [get_full_name $sram]
  set arrivals {}
  foreach pin [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK]
    if {[llength $clock_pin]} {
      lappend arrivals [get_property $clock_pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  puts $fd [format "%-72s %8.3f %8.3f %8.3f" $name [get_property [get_pins $name/A_CLK] arrival_max_rise] \
    [lindex $arrivals 0] [lindex $arrivals end]]
}
close $fd

set fd [open $build_dir/routed_timing/$mode.$corner.summary w]
puts $fd [format "%-8s %-5s %9.3f %10.3f %9.3f %10.3f" $mode $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $fd
