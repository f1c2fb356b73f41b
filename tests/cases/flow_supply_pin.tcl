# one buffer's VDD pin taken off its net
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
