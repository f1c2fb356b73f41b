Floorplan, power and clocking
=============================

The chip is a square die with a 68-pad ring around a square core. Data
enters on the west edge, flows east through the trigger path and north into
the heap along the top of the core, and leaves on the east and south edges.
The core side is frozen with the RTL, from the areas of the routed chip
(Specification, RTL freeze and outline).

Core and die
------------

Utilization is taken as (standard-cell area without fill, decap and taps +
SRAM area) / (core area - reserve), with a target of 53%. Until the RTL was
frozen the core followed the synthesized netlist, with its scan twins and 18%
for the clock tree and repair. At the freeze it follows the routed chip.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - source
   * - standard cells after synthesis
     - 94,090 cells, 16,274 flops
     - synthesis summary
   * - standard cells, routed, without fill
     - 1.917 mm\ :sup:`2`
     - the repair stage after detailed route, with scan, trees and repair
   * - SRAMs (11)
     - 1.182 mm\ :sup:`2`
     - the kit's LEF
   * - analog reserve
     - 0.090 mm\ :sup:`2`
     - 300 um square, south-east corner
   * - core at 53%
     - 5.94 mm\ :sup:`2`, 2,449.44 um a side
     - rounded up to whole sites (0.48 um) and rows (3.78 um)
   * - die
     - 3,130.08 um a side
     - core + 340.32 um a side

The 340 um margin holds the seal ring (70 um), the bond pad (70 um), the IO
cell (180 um) and the core ring (20 um). The plan's first cut assumed 1.0
mm\ :sup:`2` of standard cells and a 2.05 mm core. The RTL came out at about
2.9 times the planned cell count, so the core and die are larger by about the
same measure.

Each SRAM's read-data registers are placed in a region 25 um deep in front of
its pin edge, so that no read-data net goes round a macro and every SRAM
output stays within its load limit.

Pads
----

.. list-table::
   :header-rows: 1

   * - edge
     - pads
     - order (west and east from south, north and south from west)
   * - west
     - 22
     - IOVSS, ``link_in_data[7:0]``, VSS, ``link_clk``, VDD, ``link_in_valid``,
       ``link_in_data[15:8]``, IOVDD
   * - north
     - 18
     - IOVSS, the three resets, VDD, VSS, ``core_clk``, ``test_mode``,
       ``scan_en``, ``bist_en``, ``ring_clk``, VDD, VSS, ``ring_in``,
       ``ring_out``, ``bist_done``, ``bist_fail``, IOVDD
   * - east
     - 14
     - ``link_out_clk``, ``link_out_data[7:0]``, ``link_out_valid``, VDD,
       VSS, IOVDD, IOVSS
   * - south
     - 14
     - IOVSS, VDD, VSS, IOVDD, VDD, VSS, ``link_out_data[15:8]``

No pad lies within 200 um of the reserve, so the south pads stop short of
the core's east end and the east pads start above it. The forwarded clock
takes the lowest east slot that the keep-out leaves, between the south and
east data groups.

SRAMs
-----

SRAMs are placed in R0 or MX only, with their pins facing the logic that
reads them, and a 5 um halo.

.. list-table::
   :header-rows: 1

   * - SRAM
     - column
     - orientation
     - faces
   * - heap level 4, level 5 (64x64)
     - west, top
     - R0, MX
     - the heap strip between them (200 um)
   * - marker A, marker B (512x64)
     - west, below the heap
     - R0, MX
     - the search channel (150 um)
   * - master times (256x64)
     - west, below marker B
     - R0
     - the trigger path
   * - pending B, pending A (512x64)
     - west, bottom
     - MX, R0
     - the wait channel (150 um)
   * - heap level 6, level 7 (64x64, 256x64)
     - east, top
     - R0, MX
     - the heap strip (200 um)
   * - heap level 8, level 9 (256x64, 512x64)
     - east, below
     - R0, MX
     - the level strip (150 um)

Each heap level's compare drives the read address of the level two below it,
so levels k and k+2 sit on the same strip where they can.

Power grid
----------

Core supply enters only through the six VDD and six VSS pads. A
TopMetal1 and TopMetal2 ring (4.9 um wide, 2 um apart, 4 um from the core)
takes them in, and each supply pad has a strap of its own to the ring. A
mesh of 4 um TopMetal1 (vertical) and TopMetal2 (horizontal) straps every
60 um a net spreads the current, and the TopMetal1 straps feed the
horizontal Metal1 rails (0.44 um) through via stacks. Over each SRAM,
horizontal Metal5 straps (2 um every 20 um) cross its vertical Metal4
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and join the TopMetal1 straps.

.. list-table::
   :header-rows: 1

   * - element
     - current at 1.25 times the peak estimate
     - sizing
   * - core
     - 95 mA (1.25 x 90 mW at 1.2 V)
     - under 20 mA a supply pad with all twelve bonded
   * - ring, one side
     - at most 48 mA
     - 4.6 um of TopMetal1 at 70% of its DC limit, so 4.9 um
   * - mesh
     - 23 mA/mm\ :sup:`2` on average
     - under 2 mV drop across the core
   * - Metal1 rails in the heap strips
     - 68 mA/mm\ :sup:`2` (three times the mean)
     - under 0.1 mV on a rail fed every 60 um
   * - 512x64 SRAM under BIST
     - 9 mA
     - 33 Via4 cuts a net at 0.28 mA each

The peak workload (BIST on all eleven SRAMs, or the trigger storm) is
measured on the final netlist, and the static drop and current density are
judged at 1.25 times the worse of the two (run record "Peak power and
supply"). The table above holds the estimates from the SRAM Liberty at the
typical corner, from which the grid was sized.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - enters
     - reaches
   * - ``core_clk``
     - north pad
     - the trigger path, the heap strips and all eleven SRAMs; an SRAM's
       clock must not arrive later than its read-data flops'
   * - ``link_clk``
     - west pad
     - the input registers at the west edge, the link sides of both FIFOs,
       and the output launch registers and the forwarded clock at the east
       pads
   * - ``ring_clk``
     - north pad
     - the ring registers and the BIST status flops

Clock gates (the kit's ``sg13g2_slgcp_1``) sit on the heap's flop levels and
stage registers, the dividers, the dead-time state, the BIST engine and the
register file. Their test enable is ``test_mode``, so every gate is open in
scan.
