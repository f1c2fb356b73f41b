# the forwarded clock's pad moved down beside the reserve, and one SRAM turned by 90 degrees
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set pad [$block findInst u_pad_link_out_clk]
set location [$pad getLocation]
$pad setPlacementStatus PLACED
$pad setLocation [lindex $location 0] [expr {[[$block getCoreArea] yMin] + 100 * $dbu}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}
