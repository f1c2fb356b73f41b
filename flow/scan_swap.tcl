foreach part {common scan} {
  source [file dirname [info script]]/settings/$part.tcl
}
set_thread_count $threads
load_stage 3_macros

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[[$block findInst [lindex $scan_enable_pin 0]] findITerm [lindex $scan_enable_pin 1]] getNet]

# Flops become their scan twins here, before the grid, and the chains are stitched
# after global placement. The scan data pin stays open until then.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_swap $master_name]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $master_name]] $name]
  foreach {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops take their scan twins"
global_connect

save_stage 4_scan
