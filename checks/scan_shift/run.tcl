source [file dirname [info script]]/../gatesim.tcl

set name "scan shift"
set bench [file dirname [info script]]/scan_shift_tb.sv
set chain_count 8

guarded $name {
  # chain lengths as the stitching left them
  set chains_file $::env(SCAN_CHAINS)
  if {![file exists $chains_file]} {
    verdict $name 2 "could not run: no chain list $chains_file"
  }
  set handle [open $chains_file]
  set total 0
  while {[gets $handle line] >= 0} {
    if {[llength $line] < 3} {
      continue
    }
    lassign $line chain domain count
    set length($chain) $count
    set clock($chain) $domain
    incr total $count
  }
  close $handle
  set plusargs {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![info exists length($chain)]} {
      verdict $name 1 "chain $chain is missing from $chains_file"
    }
    lappend plusargs +length$chain=$length($chain) +clock$chain=$clock($chain)
  }

  # every scan flop of the netlist on a chain
  if {![file exists $netlist]} {
    verdict $name 2 "could not run: no netlist $netlist"
  }
  set scan_flops 0
  set handle [open $netlist]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*sg13g2_sdf\S+\s} $line]} {
      incr scan_flops
    }
  }
  close $handle
  puts "  $scan_flops scan flops in [file tail $netlist], $total on the $chain_count chains"
  if {$scan_flops != $total} {
    verdict $name 1 "the chains hold $total flops, the netlist $scan_flops"
  }

  run_bench $name $bench $plusargs
}
