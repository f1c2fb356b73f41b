# power grid, from the plan's peak estimate
#   core current at 1.25 times 90 mW: 95 mA, under 20 mA a supply pad (six of each)
#   ring: a side carries at most half the core current between its pads, 48 mA,
#   which needs 4.6 um of TopMetal1 at 70% of 15 mA/um; rings of 4.9 um stay under
#   the 5 um width from which long TopMetal2 wires need 5 um of space, so two of them
#   2 um apart leave 4.5 um to the pads
#   mesh: TopMetal1 and TopMetal2 straps of 4 um every 60 um a net give 0.32 and
#   0.22 ohm/sq; 23 mA/mm2 over a 2.05 mm core drops under 2 mV on the mesh
#   rails: 68 mA/mm2 in the heap strips (3 times the mean) drops under 0.1 mV on a
#   0.44 um Metal1 rail fed every 60 um, and each via stack carries 0.03 mA
#   SRAMs: a 512x64 under BIST draws 9 mA at 1.25 times, so 33 Via4 cuts a net; Metal5
#   straps of 2 um every 20 um cross each VDD!, VDDARRAY! and VSS! column with 2 or more
set ring_width 4.9
set ring_spacing 2.0
set ring_offset 4.0
set rail_width 0.44
set strap_width 4.0
set strap_pitch 60.0
set strap_offset 15.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 4.0
set macro_grid_halo 2.0
set pad_strap_width 10.0
