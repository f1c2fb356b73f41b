Routed chip
===========

.. image:: minorca-routed.png
   :width: 600

The placed chip of the second full netlist (108,116 standard cells of 1.85 mm2, 11 SRAMs,
utilization 50.2%) was taken through the clock tree, global route with repair,
detailed route, fill cells and GDS in one pass. The stages ran on three or four
threads. The placement of 7192144 has since gone through the same stages to the
extracted timing, which the routed timing table in this folder now holds (func
slow setup 0.035 ns, shift fast hold -0.150 ns, 12 router violations of the same
kind); its GDS has not been rebuilt.

==========================  ==========  ==============================================
Stage                       Time        Result
==========================  ==========  ==============================================
clock tree and repair       2.5 min     4,428 tree buffers, core tree 14 levels
global route and repair     1.5 min     660 repair and 489 hold buffers
detailed route              25 s        1,395 violations to 12 in seven rounds
fill cells, checks, DEF     15 s        248,909 fill cells, no decap cells
extraction                  35 s        109,045 nets
GDS merge and seal ring     20 s
metal fill                  6.5 min     the kit's fill, Metal1 to TopMetal2
Activ and GatPoly fill      about 35    the kit's fill, 32 GB
                            min
sign-off, slack,            15 min      three threads
electrical and clocks
==========================  ==========  ==============================================

Results
-------

The timing below is the flow's own, from one nominal extraction read at each
corner's libraries. Sign-off extracts with the slow and fast RC rules, so its
slow setup reads about 0.1 ns worse.

=============  =========  =========  =========  =========
Mode, corner   setup WNS  setup TNS  hold WNS   hold TNS
=============  =========  =========  =========  =========
func, slow     0.042      0.000      0.198      0.000
func, fast     2.342      0.000      0.049      0.000
shift, slow    9.464      0.000      -0.037     -0.066
shift, fast    13.666     0.000      -0.115     -0.457
capture, slow  0.042      0.000      0.198      0.000
capture, fast  2.342      0.000      0.049      0.000
mbist, slow    0.042      0.000      0.198      0.000
mbist, fast    2.342      0.000      0.049      0.000
=============  =========  =========  =========  =========

========================================  =============================================
Figure                                    Value
========================================  =============================================
global route overflow                     87 tracks on 86 edges against the SRAM cut,
                                          none against the full capacity
router violations after detailed route    12 (one VDD TopVia2 array of the grid)
router check on the final database        12, the same
wiring faults, antenna violations         none, none
supply nets VDD and VSS                   connected
core clock latency, slow corner           2.47 ns (sign-off), skew 0.28 ns
port skew                                 0.10 ns
========================================  =============================================

Sign-off, with ``--only slack,electrical,clocks``::

    FAIL  electrical   21 of 37 items passed, 392 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst _118790_/B 2.539 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst
              u_core.u_heap.g_levels[8]...u_level8_ram.u_macro/A_DOUT[26] 118.4 fF (at most 64)
    FAIL  slack        72 of 78 items passed, 393 s
            fail setup/func/slow_1p08V_125C: -0.05675 ns (at least 0),
              u_core.u_heap.g_stages[7].u_stage.record[31]$_DFF_P_/Q to
              u_core.u_heap.g_levels[7].u_level.forward_word[25]$_DFF_P_/D; 2 of 33169 endpoints miss
            fail hold/shift/slow_1p08V_125C: -0.059127 ns (at least 0),
              link_in_data[3] to u_core.u_trigger_path.u_marker_lock.interp_base[6]$_DFF_P_/SCD
            fail hold/shift/fast_1p32V_m40C: -0.075537 ns (at least 0),
              link_in_data[4] to u_core.u_trigger_path.u_marker_lock.u_marker_b.read_data[0]$_DFF_P_/SCD
    PASS  clocks       35 of 35 items passed, 912 s

Sign-off of the routed 7192144 placement, with the same options::

    FAIL  electrical   21 of 37 items passed, 280 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst remap19223/A 2.574 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 4 pins over; worst
              u_core.u_heap.g_levels[8]...u_level8_ram.u_macro/A_DOUT[36] 102.1 fF (at most 64)
    FAIL  slack        75 of 78 items passed, 280 s
            fail hold/shift/slow_1p08V_125C: -0.14437 ns (at least 0), link_in_data[3] to
              u_core.u_trigger_path.u_record_decode.master_write_time[7]$_DFF_P_/SCD
    PASS  clocks       35 of 35 items passed, 518 s
    figures: period_ns=8.474 setup_slack_ns=0.015756 hold_slack_ns=-0.14437

Causes
------

The capacitance and slew failures are the read data of heap level 8. Some of its
read-data registers stand just above the SRAM, across its 119 um height from the
pin edge, and their routes go round the 784 um wide SRAM for 790 to 880 um. That
loads the SRAM's outputs with up to 118 fF against their 64 fF limit. The two slew failures are one net of 1,139 um from an
a22oi_1 at (799, 2113) um to an xor2_1 382 um below it, which goes round the
marker tables. The margins of the repair on the global routes (20% of slew, 30% of
capacitance) did not reach either. Registers
beside the pins, or a buffer at each SRAM output whose register stands far off,
would cure it.

The hold failures in shift and the second setup failure in func are one conflict
of the constraints. The scan inputs ``link_in_data[7:0]`` feed the chain heads'
scan data pins directly. In shift their hold is timed against the core tree at
0 ns of input delay, which needs about 1.3 ns of delay cells at the slow corner. In
func the same paths count as link-to-core crossings, bounded to 8.474 ns after a
4.5 ns input delay. At sign-off the two windows do not overlap, and each repair
that met one missed the other by 0.02 to 0.08 ns. The scan data pins are unused
while ``scan_en`` is held low.

The first placement had met both limits in full, and its worst setup was the same
crossing conflict (-0.040 ns).

Against the plan's SRAM rule, the routed clock of the level 9 SRAM arrives 14 ps
after its earliest read-data register at the slow corner (2.518 against 2.504 ns).
The ten others lead their registers by 41 to 137 ps. At the tree stage level 9
led by 0.1 ns; repair and routing took that lead away.

Design rules of the GDS
-----------------------

The kit's KLayout deck ran on the final GDS (fill and seal ring included) without
the extra rules, split four ways (``--mp 4``), in 67 minutes, of which the angle
table took 32 and the offgrid table 17. Markers by rule:

======================================  =======  ==========================================
Rule                                    Markers  Place and cause
======================================  =======  ==========================================
TV2.a, TV2.b (TopVia2 size, space)      18       the VDD strap array of the west supply pad,
                                                 as the router found
M1Fil.h to M5Fil.h (25% in each         79       800 um windows that the kit's metal fill
800 um window)                                   leaves short
M2.j (35% Metal2 over the chip)         1        the same fill
Pad.fR (bond pad against pad cell)      911      the kit's bond pad and I/O cell, which
                                                 sign-off notes and does not count
metal1_pin_Offgrid                      11,480   Metal1 pin shapes of the kit's SRAM and
                                                 I/O layouts as placed, most in rows at
                                                 y 2785.44 and 2786.04 um; some of the
                                                 cells' own pin shapes lie off the 5 nm
                                                 grid, cause not settled
every other rule run                    0
======================================  =======  ==========================================

Not checked here
----------------

Sign-off's routing, antenna, grid, drc and lvs checks were not run, nor the
deck's extra rules. The angle table wrote no marker file, and the deck's summary
names none of its rules. The bond pads join their port nets only
by overlapping the pads' pins, with no wire, which the flow's own extraction
reads as an open and as 1.6 pF of bond pad metal, so the flow's parasitics come
from OpenROAD's extraction instead. The SRAM inputs have no antenna diodes of
their own. The kit's fill also fills the analog reserve, which the
floorplan keeps free of cells and signal wires only: the GDS holds 3,570 Activ,
3,720 Metal1 and 854 TopMetal2 fill shapes inside it.
