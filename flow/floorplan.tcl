foreach part {common floorplan} {
  source [file dirname [info script]]/settings/$part.tcl
}
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# cell and SRAM area of the netlist
set cell_area 0.0
set scan_growth 0.0
set sram_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_swap [$master getName]]} {
      set twin_master [$db findMaster [dict get $scan_swap [$master getName]]]
      set twin_area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
      set scan_growth [expr {$scan_growth + $twin_area - $area}]
      incr flops
    }
  }
}
set planned_cell_area [expr {($cell_area + $scan_growth) * (1.0 + $tree_and_repair_growth)}]
set core_needed [expr {($planned_cell_area + $sram_area) / $target_utilization + $reserve_side * $reserve_side}]
set core_side [expr {ceil(sqrt($core_needed) / $side_step) * $side_step}]
if {$core_side_frozen ne ""} {
  set core_side $core_side_frozen
}
puts [format "core sizing: cells %.0f um2, %d flops add %.0f um2 in scan, %.0f um2 planned after tree and repair" \
  $cell_area $flops $scan_growth $planned_cell_area]
puts [format "core sizing: SRAMs %.0f um2, core needed %.0f um2, side %.2f um, utilization %.1f%%" \
  $sram_area $core_needed $core_side \
  [expr {100.0 * ($planned_cell_area + $sram_area) / ($core_side * $core_side - $reserve_side * $reserve_side)}]]

# the pad-limited edges: west holds 22 pads, and east and south lose the reserve and its clearance
set ring_space [expr {$core_margin_x - $seal_ring_width - $bond_pad_size - $pad_depth}]
set pad_row [expr {$core_side + 2 * $ring_space}]
set reserve_loss [expr {$reserve_side + $reserve_pad_clearance + $ring_space}]
foreach {edge pads loss} [list west $pads_west 0 north $pads_north 0 east $pads_east $reserve_loss south $pads_south $reserve_loss] {
  if {[llength $pads] * $pad_width > $pad_row - $loss} {
    error "floorplan: the $edge edge holds [expr {int(($pad_row - $loss) / $pad_width)}] pads, not [llength $pads]"
  }
}

# die and core
set die_side [expr {$core_side + 2 * $core_margin_x}]
set core_right [expr {$core_margin_x + $core_side}]
set core_top [expr {$core_margin_y + $core_side}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin_x $core_margin_y $core_right $core_top]
puts [format "floorplan: die %.2f um, core %.2f um" $die_side $core_side]

# tracks on the cells' own grid
foreach {layer x_pitch y_pitch} {Metal1 0.48 0.42 Metal2 0.48 0.42 Metal3 0.48 0.42 Metal4 0.48 0.42 Metal5 0.48 0.42} {
  make_tracks $layer -x_offset 0.0 -x_pitch $x_pitch -y_offset 0.21 -y_pitch $y_pitch
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

# analog reserve at the core's south-east corner: no cells, no wires
set reserve_box [list [expr {$core_right - $reserve_side}] $core_margin_y $core_right [expr {$core_margin_y + $reserve_side}]]
create_blockage -region $reserve_box
set reserve_dbu {}
foreach value $reserve_box {
  lappend reserve_dbu [expr {round($value * $dbu)}]
}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$reserve_dbu
  }
}

# rows leave the reserve
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [lindex $reserve_dbu 3] && [$box xMax] > [lindex $reserve_dbu 0]} {
    set site_width [[$row getSite] getWidth]
    set kept_sites [expr {([lindex $reserve_dbu 0] - [$box xMin]) / $site_width}]
    set origin [$row getOrigin]
    set name [$row getName]
    set orient [$row getOrient]
    set site_master [$row getSite]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_master {*}$origin $orient HORIZONTAL $kept_sites $site_width
  }
}

save_stage 1_floorplan
