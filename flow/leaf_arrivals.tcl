foreach part {common place cts finish} {
  source [file dirname [info script]]/settings/$part.tcl
}

# clock arrival at every sink of the named clock leaves, at one corner a session
set corner $::env(CORNER)
set corner_libs [dict create slow $slow_libs fast $fast_libs]
set corner_spefs [dict create slow final_slow.spef fast final_fast.spef]
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $build_dir/[dict get $corner_spefs $corner]
set ::clock_tree_built 1
read_mode_constraints func
sta::worst_slack -max

set block [ord::get_db_block]
set fd [open $::env(LEAF_LIST) r]
set leaves [lmap line [split [string trim [read $fd]] "\n"] {lindex [split $line " "] 1}]
close $fd
set out [open $::env(LEAF_ARRIVALS) w]
foreach name $leaves {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "leaf-arrivals: no net $name"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin [string map {\\ {}} $pin_name]]
    if {$pin eq "NULL"} {
      set pin [sta::find_pin $pin_name]
    }
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      error "leaf-arrivals: no arrival at $pin_name"
    }
    puts $out "$name $pin_name [format %.4f $value]"
  }
}
close $out
