# a copy of the constraints with a false path from a register that the netlist lacks
set copy $check_dir/constraints
file delete -force $copy
file copy $constraints_dir $copy
set fd [open $copy/crossings.sdc a]
puts $fd {set_false_path -from [get_cells u_core.u_link_rx.no_such_register]}
close $fd
set constraints_dir $copy
