# copy of a netlist with chain CHAIN cut before its last flop, whose scan input is tied low
lassign $argv chains_file chain input output

set last ""
set handle [open $chains_file]
while {[gets $handle line] >= 0} {
  if {[lindex $line 0] eq $chain} {
    set last [lindex $line end]
  }
}
close $handle
if {$last eq ""} {
  error "chain $chain is not in $chains_file"
}

# the chain list escapes brackets, the netlist escapes the whole name
set instance "\\[string map {\\\[ \[ \\\] \]} $last]"

set handle [open $input]
set text [read $handle]
close $handle

set start [string first "$instance " $text]
if {$start < 0} {
  error "no instance $instance in $input"
}
set end [string first ";" $text $start]
set pin [string first ".SCD(" $text $start]
if {$pin < 0 || $pin > $end} {
  error "$instance has no scan input"
}
set close [string first ")" $text [expr {$pin + 5}]]
set text [string replace $text $pin $close ".SCD(1'b0)"]

set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "scan break: chain $chain cut before $instance"
