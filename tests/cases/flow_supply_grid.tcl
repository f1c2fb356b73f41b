# a VDD strap piece on Metal3 that touches nothing else of the grid
set block [ord::get_db_block]
set core [$block getCoreArea]
set wire [odb::dbSWire_create [$block findNet VDD] ROUTED]
set x [expr {[$core xMin] + 150 * $dbu}]
set y [expr {[$core yMin] + 150 * $dbu}]
odb::dbSBox_create $wire [[[ord::get_db] getTech] findLayer Metal3] $x $y [expr {$x + 20 * $dbu}] [expr {$y + $dbu}] STRIPE
