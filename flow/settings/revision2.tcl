# revision 2 by ECO on the released chip's routed database, before fill

# registers whose next state the change alters, by the names of their outputs
# LOCK_LOST is new, and a read of 0x00 and 0x07 changes response bits 15:0 and
# the unknown-address flag. Bits 31:16 read 0 at 0x07 as before.
set changed_registers {u_core.u_reg_file.response_unknown}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend changed_registers "u_core.u_reg_file.response_data\[$bit\]"
  lappend changed_registers "u_core.u_reg_file.lock_lost\[$bit\]"
}

# names of the cells and nets that the change adds
set change_prefix rev2_

# new flops join the clock, reset and scan-enable trees at nets with room, and
# a full tree gets a leaf buffer of its own kind
set tap_fanout_limit 8
set tree_buffer sg13g2_buf_2
set tap_distance 150

# synchronizer stages, which no scan run may follow
set synchronizer_stages {*.first_q* *.second_q*}

# legalizing moves a new cell at most this far (um)
set change_displacement 150

# repair of the changed cones with every other cell held
set change_setup_margin 0.3
set change_hold_margin 0.05
