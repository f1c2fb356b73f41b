# the first SRAM turned by 180 degrees in its own place
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setLocation $x $y
    break
  }
}
