# the forwarded clock's pad moved down beside the reserve, one SRAM turned by 90 degrees,
# one scan flop's enable taken straight from the scan_en pad, past test_mode, and one
# core reset sink hung behind a chain of 12 buffers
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

set db [ord::get_db]
set net [[[$block findInst u_core.u_core_reset.u_bypass] findITerm X] getNet]
set sink ""
while {$sink eq ""} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm X] getNet]
    } else {
      set sink $iterm
    }
    break
  }
}
$sink disconnect
set location [[$sink getInst] getLocation]
for {set link 1} {$link <= 12} {incr link} {
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] reset_chain_$link]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block reset_chain_net_$link]
  [$buffer findITerm X] connect $net
}
$sink connect $net
