# the first SRAM moved half its width past the west edge of the core
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[[$block getCoreArea] xMin] - [[$inst getMaster] getWidth] / 2}] $y
    break
  }
}
