# copy of a netlist in which the scan flop of register REGISTER has its scan enable tied high,
# so it shifts in capture too
lassign $argv register input output

set handle [open $input]
set text [read $handle]
close $handle

# synthesis names a flop after its register and cell type, as in \u_core.u_core_control.ready$_DFF_PN0_
set start [string first "\\$register\$" $text]
if {$start < 0} {
  error "no flop of $register in $input"
}
set end [string first ";" $text $start]
set pin [string first ".SCE(" $text $start]
if {$pin < 0 || $pin > $end} {
  error "the flop of $register has no scan enable"
}
set close [string first ")" $text [expr {$pin + 5}]]
set text [string replace $text $pin $close ".SCE(1'b1)"]

file mkdir [file dirname $output]
set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "scan enable tie: the flop of $register shifts in capture"
