# copy of a netlist whose clock gates all take test_mode as their test enable, as they did
# before the shift enable replaced it
lassign $argv input output

set handle [open $input]
set text [read $handle]
close $handle

set statements [split $text ";"]
set test_mode ""
foreach statement $statements {
  if {[regexp {\.pad\(\s*test_mode\s*\)} $statement] && [regexp {\.p2c\(\s*([^()]*?)\s*\)} $statement -> net]} {
    set test_mode $net
  }
}
if {$test_mode eq ""} {
  error "no test_mode pad in $input"
}

set gates 0
set index 0
foreach statement $statements {
  if {[regexp {^\s*sg13g2_slgcp_\d+\s} $statement]} {
    if {![regsub {\.SCE\([^()]*\)} $statement ".SCE($test_mode)" statement]} {
      error "a clock gate without a test enable in $input"
    }
    lset statements $index $statement
    incr gates
  }
  incr index
}
if {$gates == 0} {
  error "no clock gate in $input"
}

file mkdir [file dirname $output]
set handle [open $output w]
puts -nonewline $handle [join $statements ";"]
close $handle
puts "gate test enable: $gates clock gates opened by test_mode ($test_mode)"
