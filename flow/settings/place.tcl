# read-data registers stand within this many um of their SRAM's pin edge
set read_data_depth 25.0
set modes {func shift capture mbist}
set constraints_dir constraints

# timing repair with ideal clocks
#   hold into the SRAMs needed 0.1 ns on this kit, since their hold times
#   come close to a register's clock-to-output
set place_setup_margin 0.0
set place_hold_margin 0.1

# variables that the constraints of a mode read, as sign-off sets them
set mode_vars {}

proc read_mode_constraints {mode args} {
  set names {}
  if {[dict exists $::mode_vars $mode]} {
    dict for {name value} [dict get $::mode_vars $mode] {
      set ::$name $value
      lappend names $name
    }
  }
  read_sdc {*}$args $::constraints_dir/$mode.sdc
  foreach name $names {
    unset ::$name
  }
}
