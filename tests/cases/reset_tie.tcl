# copy of a netlist in which the flop of register REGISTER never sees its reset
lassign $argv register input output

set handle [open $input]
set text [read $handle]
close $handle

# synthesis names a flop after its register and cell type, as in \u_core.u_mbist.done$_DFFE_PN0P_
set start [string first "\\$register\$" $text]
if {$start < 0} {
  error "no flop of $register in $input"
}
set end [string first ";" $text $start]
set pin [string first ".RESET_B(" $text $start]
if {$pin < 0 || $pin > $end} {
  error "the flop of $register has no reset pin"
}
set close [string first ")" $text [expr {$pin + 9}]]
set text [string replace $text $pin $close ".RESET_B(1'b1)"]

set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "reset tie: the flop of $register held out of reset"
