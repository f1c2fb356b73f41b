Compact derivative
==================

These runs took the released chip's netlist into the derivative's die
(2,885.76 um, core 2,205.12 um) with the layout scripts of a8cdc56 to
c024406, in the working build folder at six threads, and decided its pads,
launch regions and placement settings. The derivative's closure from a
clean checkout is in the run record "Release 1.1".

Launch regions
--------------

The first placement of a8cdc56 stopped in global placement, twice::

    [ERROR GPL-0303] Region launch_2565000_1703000 has no free row area for its instances.
    [ERROR GPL-0303] Region launch_1102000_140000 has no free row area for its instances.

With the east pads spread evenly up the edge, as in the released chip, the
top three output link pads faced heap level 9, which stands at the core's
east edge, so their launch regions lay under its halo. On the south edge,
bit 8's region met the halo of pending B and slid west, into it. The east
link pads were then packed 90 um apart from the reserve's clearance upward,
and a blocked region moves to the nearest free place along the edge in
either direction. The review of the derivative's floorplan (design review,
R26 and R31) then showed that ``link_out_valid`` still faced the halo and
that its region's place depended on the order of the pads, and that the
east VDD and VSS pads had moved 500 um away from the east heap strip. At
c024406 only the ten link pads are packed, 88 um apart, the four supply
pads spread over the rest of the edge, and the regions are laid out in a
fixed order. The placement log of that run::

    placement: launch region of g_link_out[7].u_pad 0.0 um along the edge from its pad
    placement: launch region of u_pad_link_out_valid -45.4 um along the edge from its pad
    placement: launch region of g_link_out[8].u_pad 3.8 um along the edge from its pad
    placement: 17 output link launch registers in front of their pads

Routed results
--------------

Both layouts routed without a DRC marker or an antenna violation, with the
flow's slow-corner setup slack positive after the repair stage. Figures are
the flow's own (repair stage after detailed route, and the routed timing
with extracted wires where given).

.. list-table::
   :header-rows: 1

   * - figure
     - east pads 90 um apart (a8cdc56)
     - link pads 88 um apart (c024406)
   * - placed utilization (floorplan check)
     - 63.2%
     - 63.3%
   * - setup, core_clk, slow, after repair
     - +0.06 ns
     - +0.49 ns
   * - hold, core_clk, fast, after repair
     - +0.08 ns
     - +0.09 ns
   * - global route overflow over adjusted capacity
     - 95 tracks on 81 edges
     - 164 tracks on 139 edges
   * - detailed route markers, antenna violations
     - 0, 0
     - 0, 0
   * - standard cells without fill, routed
     - 1,926,399 um\ :sup:`2`, 112,699 cells
     - 1,921,141 um\ :sup:`2`, 112,163 cells
   * - utilization by the plan's definition
     - 65.16%
     - 65.05%

Global route ends over its adjusted capacity on more edges than in the
released chip (72), in two places: over and beside heap levels 7 and 8 in
the east column, where the stage-7 crossing and level 8's logic meet, and
over master times and marker B in the west column. Every such edge still
has free tracks, and detailed routing closes without a marker, so the
overflow was left as it is.

On the first layout the tree report met the floorplan's SRAM clock rule at
every corner, with each SRAM clocked two levels above its nearest read-data
register: the least margin was 74 ps (heap level 5, fast corner), against
the released chip's master-times SRAM 6 ps late. The output link window at
the pins was 0.341 ns earliest change (fast) and 3.543 ns latest settling
(slow).
