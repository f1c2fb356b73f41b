Revision 2 by ECO
=================

These runs made revision 2 (``LOCK_LOST`` and ``ID`` 0x4D540002) on the
released chip's routed database before fill, in the working build folder, and
decided the layout stage (ECO chapter). The whole sign-off from a clean
checkout is recorded separately.

.. image:: minorca_eco1-eco.png
   :width: 640

Stage
-----

The patched RTL synthesized to 94,704 cells with 16,290 registers (16 more
than revision 1). A trial of the stage on an earlier build of the released
database, made while the script was written, gave 827 cells added, 531
removed and 1,615 nets routed again. The first run on the database that make
builds (268d0b3) logged::

    cone: 661 cells, 611 register outputs at its edge
    removed: 531 cells
    scan: 16 flops after u_core.u_trigger_path.u_watermark.taken_time\[27\]$_DFF_P_, before u_core.u_trigger_path.u_watermark.taken_time\[28\]$_DFF_P_
    scan: chain 2 grows by 16
    antennas after detailed route, round 1: 0 nets
    figures: cells added 826, removed 531, nets routed again 1615, clock taps 7

Every leaf of the scan-enable tree drives 8 flops, so the first version of
the join stopped with "no net with room" for the scan-enable pins, and the
stage now gives a full tree a new leaf buffer. In that run the second new
buffer joined the first one's net, so new buffers chained and two of them
drove one pin each. At 8911b16 a new buffer joins only a start net, and flops
within 150 um share one: two reset and two scan-enable buffers, 825 cells
added. The stage takes about a minute at eight threads, detailed routing
included.

.. list-table:: cells added (8911b16)
   :header-rows: 1

   * - kind
     - cells
   * - copied cone cells (``rev2_cell_*``)
     - 653
   * - flag flops
     - 16
   * - reset and scan-enable tree buffers
     - 4
   * - repair (fanout, rebuffer, max_cap, load_slew, remap)
     - 152
   * - total
     - 825

The 531 removed cells are 486 cells of the old read multiplexer as synthesis
made them and 45 repair buffers on its nets (synthesis of the frozen RTL
counts 508 cells that feed only the old response bits).

Checks on the first run
-----------------------

A sign-off run of every logic, layout and timing check but the function
group and the decks (``--only`` on 268d0b3's layout) passed 19 checks and
failed one goal::

    PASS  equiv        6 of 6 items passed, 276 s
            note: compared only with scan_en = 0
    PASS  frozen       7 of 7 items passed, 380 s
            note: placement: frozen.except allows 531 changes
            note: clock_tree: frozen.except allows 16 changes
    PASS  slack        78 of 78 items passed, 811 s
    FAIL  goals        6 of 8 items passed, 0 s
            fail nets_rerouted: 2392 (at most 2000)

The frozen check lists the new flops, not their leaf buffers, as the clock
tree's changes, so the exceptions name the flops. Comparing the nets of the
start and final DEF divides the 2,392 as follows:

.. list-table::
   :header-rows: 1

   * - nets
     - count
   * - new
     - 826
   * - removed with their cells
     - 531
   * - start nets whose pins changed
     - 789
   * - start nets with the same pins that the detailed router moved
     - 246
   * - total
     - 2,392

The goal of 2,000 counted new nets, cone inputs and nets that gain or lose a
pin, but not the nets of removed cells. With the cone copy the least figure
is 2,146, with no neighbour moved, so the goal stays open (``signoff/pending``).
Of the 246 moved neighbours, 24 are ``core_clk`` leaves and 25 and 30 are
nets of the reset and scan-enable trees.

Routed timing of the extracted layout equals revision 1's to 8 ps
(``make routed-timing``, 8911b16 against the released chip's build):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, revision 1
     - setup, revision 2
     - hold, both
   * - func, slow
     - +0.185
     - +0.185
     - +0.270
   * - capture, slow
     - +0.147
     - +0.145
     - +0.270
   * - shift, slow
     - +7.988
     - +7.979
     - +0.270
   * - every mode, fast
     - 
     - 
     - +0.062

At the seven ``core_clk`` leaves that the new flops joined, the 31 start sinks
see their clock 30 to 58 ps later at the slow corner and 12 to 24 ps later
at the fast one (``leaf-arrivals.txt``), since each leaf gained a sink and was
routed again. Sign-off's slack and clock checks passed with it.

The project's own checks on the final netlist of the first run's layout passed:
scan shift through every chain (chain 2 with 2,533 flops, all bits equal),
scan capture, reset unknowns and memory BIST, each with its bad twin failing
as it must, and the floorplan and scan check on the final DEF::

    pass chain 2: 2533 flops on core_clk
    pass all 16290 scan flops are on a chain
    pass every scan enable comes from inverted:_082060_ through buffers, at most 8 pins a net
    check-floorplan: passed

Not run here: the function group (bench, coverage, mutants, gate-level
simulation), power, IR drop, DRC and LVS, which the whole sign-off runs.
