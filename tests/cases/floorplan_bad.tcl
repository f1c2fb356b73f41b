# the forwarded clock's pad moved down beside the reserve, one SRAM turned by 90 degrees,
# and one scan flop's enable taken straight from the scan_en pad, past test_mode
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

set pad_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && $enable ne ""} {
    $enable disconnect
    $enable connect $pad_enable
    break
  }
}
