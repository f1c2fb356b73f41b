Revision 2 by ECO
=================

These runs made revision 2 (``LOCK_LOST`` and ``ID`` 0x4D540002) on the
released chip's routed database before fill, in the working build folder, and
decided the layout stage (ECO chapter). Red marks added cells, black the flag
flops and blue the places of removed cells.

.. image:: minorca_eco1-eco.png
   :width: 640

Whole cones
-----------

The patched RTL synthesized to 94,704 cells with 16,290 registers (16 more
than revision 1). A trial of the stage on an earlier build of the released
database, made while the script was written, gave 827 cells added and 531
removed. The first run on the database that make builds (268d0b3) logged::

    cone: 661 cells, 611 register outputs at its edge
    removed: 531 cells
    scan: 16 flops after u_core.u_trigger_path.u_watermark.taken_time\[27\]$_DFF_P_, before u_core.u_trigger_path.u_watermark.taken_time\[28\]$_DFF_P_
    antennas after detailed route, round 1: 0 nets
    figures: cells added 826, removed 531, nets routed again 1615, clock taps 7

Every leaf of the scan-enable tree drives 8 flops, so the first version of
the join stopped with "no net with room" for the scan-enable pins, and the
stage now gives a full tree a new leaf buffer. In that run the second new
buffer joined the first one's net, so new buffers chained and two of them
drove one pin each. At 8911b16 a new buffer joins only a start net, and flops
within 150 um share one.

A sign-off run of the logic, layout and timing checks on that layout
(``--only``, no function group and no decks) passed 19 checks, equivalence,
frozen and slack among them, and failed one goal::

    FAIL  goals        6 of 8 items passed, 0 s
            fail nets_rerouted: 2392 (at most 2000)

Comparing the nets of the start and final DEF divided the 2,392 into 826 new
nets, 531 nets removed with their cells, 789 start nets whose pins changed
and 246 start nets with the same pins that the detailed router moved (24 of
them ``core_clk`` leaves). The goal had left out the nets of removed cells,
and with whole cones the least figure is 2,146.

Unchanged logic kept
--------------------

Most of the new cones compute what the old read multiplexer already does,
since only the terms of 0x00 and 0x07 change. A simulation of both
synthesized netlists on 1,024 patterns found a frozen twin for 610 of the cones' 794 nets, and
copying only up to those nets would leave 182 cells to copy. The stage now
takes twins from ``flow/eco_match.py`` and ends a cone at a net whose twin
the database holds.

The first such run simulated 1,024 patterns, each register address four
times, and gave 253 cells added, 103 removed and 517 nets routed again by the
stage's count. Sign-off's equivalence check failed on it::

    FAIL  equiv        5 of 6 items passed, 553 s
            fail registers: 4 of 16290 registers' next states differ from the synthesised netlist: u_core.u_reg_file.response_data[12], u_core.u_reg_file.response_data[13], u_core.u_reg_file.response_data[2], u_core.u_reg_file.response_data[5]

Four nets had taken a twin that differed only at address 0x07, where the four
patterns with that address happened to agree. With 16,384 patterns, each
address 64 times, and no twin for values with fewer than 256 ones or zeros,
the stage of b5fc243 logged::

    cone: 222 cells, 101 register outputs and 134 start nets at its edge
    removed: 159 cells
    figures: cells added 300, removed 159, nets routed again 599, clock taps 6

and sign-off passed equivalence, the frozen check and every goal of the
ECO::

    PASS  equiv        6 of 6 items passed, 86 s
    PASS  frozen       7 of 7 items passed, 156 s
    figures: cells_added 300, cells_removed 159, cells_resized 0, cells_moved 0, nets_rerouted 907

.. list-table:: the ECO's own targets
   :header-rows: 1

   * - figure
     - goal
     - whole cones (268d0b3)
     - unchanged logic kept (b5fc243)
   * - cells moved
     - 0
     - 0
     - 0
   * - cells resized
     - 0
     - 0
     - 0
   * - cells added
     - at most 900
     - 826
     - 300
   * - cells removed
     - at most 650
     - 531
     - 159
   * - nets routed again (sign-off's count)
     - at most 2,000
     - 2,392
     - 907

The 300 added cells are 221 copied cone cells, the 16 flag flops, two reset
and two scan-enable tree buffers, and 59 repair buffers.

Timing and own checks
---------------------

Routed timing of the extracted layout (``routed-timing.txt``) equals revision
1's within 2 ps: setup +0.185 ns (func, slow), +0.146 ns (capture, slow),
hold +0.062 ns (fast) and +0.270 ns (slow). At the six ``core_clk`` leaves
that the new flops joined, the 25 start sinks see their clock 22 to 85 ps
later at the slow corner and 8 to 35 ps later at the fast one
(``leaf-arrivals.txt``), since each leaf gained sinks and was routed again.
The largest change is at ``events_q[6]`` and ``events_q[7]`` of the register
file.

The project's own checks on the final netlist of b5fc243 passed in its make
signoff: scan shift through every chain (chain 2 with 2,533 flops), scan
capture, reset unknowns and memory BIST, each with its bad twin failing as
it must, the floorplan and scan check on the final DEF, and the committed
frozen exceptions against the stage's list::

    pass chain 2: 2533 flops on core_clk
    pass all 16290 scan flops are on a chain
    check-floorplan: passed
    eco-except-check: the committed exceptions match the layout stage's removed cells

The whole sign-off of that build is in the run record "Revision 2 sign-off".
