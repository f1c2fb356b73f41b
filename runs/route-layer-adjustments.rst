Global route capacity
=====================

The first global route of the chip cut the capacity of Metal2 by 0.65, Metal3 by
0.5 and the upper layers by 0.15, which on this kit at this size had halved the
time of detailed routing against a flat cut. Here it left 387 tracks of overflow
on 354 gcell edges. The overflow lies in the heap strip along the west edge of the
east SRAM column (x from 1972 to 1980 um, beside levels 7 to 9), where the stage 7
and 8 nets meet the SRAM pins and the clock gates of the heap stages, and around
(950, 1771) um between the marker tables and the search channel. Metal2 alone held
212 of the overflowing tracks.

Each smaller cut moved the overflow but did not clear it, so no layer is cut as a
whole. Each trial took about half a minute.

==========================================================  =======================
Capacity cut (Metal2, Metal3, Metal4 and up)                Overflow after 100 rounds
==========================================================  =======================
0.65, 0.5, 0.15                                             387 tracks, 354 edges
0.5, 0.4, 0.15                                              293 tracks, 283 edges
0.4, 0.3, 0.1                                               76 tracks, 74 edges
0.3 on all layers                                           104 tracks, 98 edges
0.25, 0.2, 0.05                                             94 tracks, 94 edges
0.15, 0.1, none                                             10 tracks, 10 edges
0.1, 0.05, 0.05 (TopMetal1 and TopMetal2 none)              16 tracks, 16 edges
none                                                        none
==========================================================  =======================

On the first placement the uncut route went through detailed routing in 20
seconds, from 3,647 violations to none on signal wires. The placement that
followed, from a newer netlist, routed globally
without overflow as well, but detailed routing stopped after four rounds with 351
violations, all on Metal5, TopMetal1 and their vias over the marker tables, and
three further calls left 331 to 445. The router named too many wires over
``u_marker_b`` as the cause. Over an SRAM only Metal5 and the top metals are free,
and the via arrays that join the SRAM grid's Metal5 straps to the Metal4 supply
pins and to the TopMetal1 straps take tracks that the global router counts as
free.

The stage now cuts Metal5 and TopMetal1 by 0.15 over each SRAM alone. The global
router then reports overflow against the cut capacity, with free tracks on every
edge that it names, and detailed routing closes. All routes were judged from the
same clock tree database, with the stage's repairs left out.

===========================================  ==========================  ======================
Cut over the SRAMs (second placement)        Overflow against the cut    Left by detailed route
===========================================  ==========================  ======================
none                                         none                        351 (4 rounds)
Metal5 and TopMetal1 0.3 on the whole die    66 tracks, 58 edges         12, all on the grid
TopMetal1 0.3 on the whole die               58 tracks, 58 edges         12, all on the grid
0.3 over ``u_marker_b`` alone                17 tracks, 16 edges         12, all on the grid
0.15 over every SRAM                         122 tracks, 113 edges       12, all on the grid
0.5 over every SRAM                          199 tracks, 197 edges       12, all on the grid
===========================================  ==========================  ======================

Lines from the stages with the cut kept::

    [INFO GRT-9010] 113 gcell edges exceed the adjusted capacity by 122 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (302.4, 1800.0) (331.2, 1828.8) um: 118% of what
      detailed routing can fill; 0.3% of the die is above 100%.
    Violations left: 8 Cut Spacing on TopVia2, 4 Cut Short on TopVia2.
    [INFO DRT-9903] check_drc: 12 violations.

The 12 that remain are one TopVia2 array of VDD at (325.5 to 328.0, 1643.7 to
1646.9) um, where the west supply pad's strap meets the core ring, and the
cuts of the array stand closer than the rule allows. They belong to the grid
stage and are not signal wires. The first placement's route showed 9 of the same
kind at the south ring once, and none on a later run.

The overflow that the cut leaves was accepted, since the uncut route, which had
none, did not close. The tight spots are a placement matter: the heap strip crowds
the pin edge of the east SRAMs, and the link and marker nets cross the west SRAM
column. Padding or a density limit there, or wider channels, would let the global
router see the real room. That was not tried.
