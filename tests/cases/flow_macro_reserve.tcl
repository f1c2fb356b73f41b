# the first SRAM moved into the reserve at the south-east corner of the core
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$core xMax] - [[$inst getMaster] getWidth]}] [$core yMin]
    break
  }
}
