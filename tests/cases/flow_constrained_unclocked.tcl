# a register of the link receiver cut off from its clock
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_core.u_link_rx.* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    [$inst findITerm CLK] disconnect
    break
  }
}
