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

The table gives the figures from which the outline was frozen. The release
build (run record "Release 1.0") synthesizes to 94,803 cells with the same
16,274 flops, after the clock gates took the shift enable as their test
enable, and routes with 1.918 mm\ :sup:`2` of standard cells without fill.
Its utilization by the definition above is 52.46%. The mends of the defects
found at the pins (run record "Six defects at the pins") add about 2,340
flops, and the hold repair on sign-off's extraction about 1,500 buffers, so
the routed chip of 5c81372 holds 2.142 mm\ :sup:`2` of standard cells in the
same outline, a utilization of 56.2%, which the floorplan check plans for.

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

Unit placement
--------------

.. image:: ../runs/minorca-units.png
   :width: 700

The picture shows the standard cells of the routed chip coloured by unit
(``make unit-picture``), over the SRAMs and pads, from the release build of
9a702dc (run record "Release 1.0"). Synthesis
keeps the hierarchy only in the names of registers, so each gate without one
is given the unit of most of its neighbours on nets of up to 16 pins. Tree and
repair buffers are drawn as other, with the top-level glue.

The plan puts the heap levels across the north strip with the SRAMs of levels
4 to 7. The marker, master and pending SRAMs form the west column with the
input link and input FIFO, and the decode, slope dividers, interpolation and
dead time take the middle. The output FIFO and output link go east to their
pads, and the register file and BIST go south-east, clear of the analog
reserve.

The heap fills the north strip as planned. Levels 1 to 3 and the stage
registers sit in the middle of it, and the logic of levels 4 to 9 lies along
the pin edges of their SRAMs: levels 4 and 5 in the 200 um strip of the west
column, levels 6 to 9 in the strips of the east column. The marker lock fills
the west column beside the marker and master SRAMs and reaches into the search
channel between marker A and B. The input link and input FIFO sit below the
marker lock, above pending A and next to the west link pads. The record decode
takes the middle of the core with the watermark south-east of it, the dead
time sits at the centre, and the trigger wait lies south of the middle, east
of the pending SRAMs and their wait channel. The analog reserve holds no
cell.

Four units sit elsewhere than the plan puts them, each pulled by its widest
connection. Places are the medians of each unit's registers, on a core that
runs from 340 um to 2,790 um in both directions.

.. list-table::
   :header-rows: 1

   * - unit
     - plan
     - placed
     - connection that places it
   * - slope dividers
     - middle
     - west column, below master times
     - the 16 dividers belong to the marker lock, which gives them the master
       and channel intervals and takes their slopes
   * - interpolation
     - middle
     - north-west of the middle, beside master times and marker B
     - its 88 bits of offset, slope and base are registers of the marker
       lock, the base read straight from the master-times SRAM
   * - output FIFO and output link
     - east, at the output pads
     - north-east of the middle at (1,890, 1,870) um, below the heap and
       west of heap level 9
     - the 44-bit release record of the heap's root, against 17 pad nets,
       so the launch registers lie 0.7 to 2.2 mm from their pads
   * - memory BIST
     - south-east, with the register file
     - north of the middle at (1,510, 2,000) um, between the two SRAM
       columns
     - the BIST ports of all eleven SRAMs (``bist_data`` alone reaches 704
       SRAM data pins)

The register file and register ring sit east of the middle at (2,110, 1,520)
um and (2,200, 1,700) um, north-west of the reserve, which is the plan's
place drawn closer to the centre.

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

Both peak workloads (BIST on all eleven SRAMs and the trigger storm) are
measured on the final netlist. The static drop and current density of each
are judged at 1.25 times its own core-supply power, the sign-off power less
the IO pads' power, because the two load the grid in different places (run
record "Peak power and supply"). The table above holds the estimates from the
SRAM Liberty at the typical corner, from which the grid was sized.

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
register file. Their test enable is the shift enable (``test_mode`` and
``scan_en`` together), so the gates are open in shift and follow their own
enables in capture.

Trees
~~~~~

``make tree-report`` measures the clock, reset and scan-enable trees of the
routed database in one session a corner, with the func constraints and
propagated clocks. Arrivals are late rising edges with the constraints' 5%
derate. The insertion delay runs from the earliest to the latest register or
SRAM clock pin, and the skew is their difference. Levels count the buffers and
inverters between the pad or root and a sink, worst and median. The reset and
scan-enable trees are timed with the test pins free, since func holds them
constant, and their delay runs from the root to the latest sink.

The figures below come from the release build, ``make signoff`` from an empty
build folder at 9a702dc (run record "Release 1.0").

.. list-table:: Clock trees
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - insertion (ns)
     - skew (ns), all and flops only
     - levels, worst and median
     - buffers
     - gates
   * - ``core_clk``
     - slow
     - 15,120
     - 2.158 to 2.784
     - 0.626, 0.314
     - 12, 10
     - 3,713
     - 66
   * - ``core_clk``
     - typical
     - 15,120
     - 1.396 to 1.826
     - 0.430, 0.224
     - 12, 10
     - 3,713
     - 66
   * - ``core_clk``
     - fast
     - 15,120
     - 0.954 to 1.255
     - 0.301, 0.171
     - 12, 10
     - 3,713
     - 66
   * - ``link_clk``
     - slow
     - 1,053
     - 1.733 to 1.791
     - 0.057
     - 7, 7
     - 214
     - 0
   * - ``link_clk``
     - typical
     - 1,053
     - 1.093 to 1.134
     - 0.041
     - 7, 7
     - 214
     - 0
   * - ``link_clk``
     - fast
     - 1,053
     - 0.729 to 0.760
     - 0.031
     - 7, 7
     - 214
     - 0
   * - ``ring_clk``
     - slow
     - 123
     - 1.434 to 1.441
     - 0.006
     - 5, 5
     - 27
     - 0
   * - ``ring_clk``
     - typical
     - 123
     - 0.902 to 0.910
     - 0.008
     - 5, 5
     - 27
     - 0
   * - ``ring_clk``
     - fast
     - 123
     - 0.585 to 0.597
     - 0.011
     - 5, 5
     - 27
     - 0
   * - ``link_out_clk``
     - slow, typical, fast
     - the port
     - 6.091, 3.785, 2.670
     - one pin
     - 7
     - on the link tree
     - 0

The core tree's skew includes the eleven SRAMs, which are joined one level
above their read-data registers and so arrive early. The earliest of them,
marker B, is clocked 0.326 ns ahead of its first read-data register at the
slow corner. Among flops alone the skew is 0.314 ns. The forwarded clock
reaches its output pad 33 to 39 ps after the first of its 17 launch registers
and 22 to 23 ps after the last, fast to slow corner. The pad adds the rest of
its port arrival.

Each SRAM's clock against the first of its 64 read-data registers (the first
register's arrival less the SRAM's, in ps, so a negative figure breaks the
rule above):

.. list-table:: SRAM clock margins
   :header-rows: 1

   * - SRAM
     - slow
     - typical
     - fast
   * - heap level 4
     - 106
     - 68
     - 47
   * - heap level 5
     - 113
     - 73
     - 50
   * - heap level 6
     - 110
     - 66
     - 42
   * - heap level 7
     - 119
     - 72
     - 46
   * - heap level 8
     - 125
     - 55
     - 19
   * - heap level 9
     - 40
     - 40
     - 39
   * - marker A
     - 107
     - 82
     - 63
   * - marker B
     - 326
     - 218
     - 143
   * - master times
     - 150
     - 76
     - -6
   * - pending A
     - 152
     - 93
     - 56
   * - pending B
     - 106
     - 78
     - 53

At the fast corner the master-times SRAM is clocked 6 ps after the first of
its read-data registers (1.142 ns against 1.136 ns), against the rule above.
The rule protects the slow corner's read budget, where this SRAM leads by
150 ps. At the fast corner the read path has 3 ns of setup slack, and hold
is not at risk, because the SRAM's fast view gives about 1.9 ns from its
clock to ``A_DOUT``. The miss is listed as open in the README and was not
mended.

.. list-table:: Reset and scan-enable trees
   :header-rows: 1

   * - tree
     - root
     - sinks
     - levels, worst and median
     - buffers
     - delay (ns), slow, typical, fast
   * - core reset
     - ``u_core.u_core_reset.u_bypass``
     - 3,707
     - 4, 4
     - 531
     - 1.408, 0.929, 0.657
   * - link reset
     - ``u_core.u_link_reset.u_bypass``
     - 149
     - 3, 3
     - 23
     - 0.825, 0.539, 0.367
   * - ring reset
     - ``u_core.u_ring_reset.u_bypass``
     - 69
     - 3, 3
     - 12
     - 0.699, 0.434, 0.279
   * - scan enable
     - the ``test_mode`` and ``scan_en`` gate in ``u_core``
     - 16,361
     - 6, 6
     - 2,340
     - 2.021, 1.332, 0.929
   * - heap initialization
     - ``u_core.u_heap.init_running``
     - 587
     - 9, 5
     - 89
     - 2.365, 1.465, 0.958
   * - BIST write data
     - ``u_core.u_mbist.bist_data``
     - 1,041
     - 12, 8
     - 158
     - 2.730, 1.833, 1.311

The scan enable's sinks are every scan flop's scan enable, the 66 clock
gates' test enables, the eight scan output muxes and the gates of the SRAM
disables. The heap's initialization flag and the BIST write data are the
only other nets with more than 500 sinks. Their levels count the inverter
that heads part of each tree and the repair buffers on the net from the
source to the root.

Reset and scan-enable trees
---------------------------

Each synchronized reset and the scan enable reaches its sinks through a
buffer tree that is built from the sinks' places in the placement stage,
ahead of repair and the clock trees. Every other net that reaches 500 sinks
or more through buffers and inverters, clocks and tie cells aside, gets a
tree in the same way.

.. list-table::
   :header-rows: 1

   * - net
     - source
     - sinks
     - tree levels
   * - core reset
     - ``u_core.u_core_reset.u_bypass``
     - 3,707
     - 4
   * - link reset
     - ``u_core.u_link_reset.u_bypass``
     - 149
     - 3
   * - ring reset
     - ``u_core.u_ring_reset.u_bypass``
     - 69
     - 3
   * - scan enable (``shift_mode``)
     - the gate of ``test_mode`` and ``scan_en``
     - 16,361
     - 5, behind one inverter
   * - BIST data bit
     - ``u_core.u_mbist.bist_data``
     - 1,041
     - 4, and 3 more behind an inverter for 66 sinks
   * - heap initialization
     - ``u_core.u_heap.init_running``
     - 587
     - 3, and 3 more behind an inverter for 165 sinks

The sinks and levels are those of the placement in the run record "Reset and
high-fanout trees". With the mended RTL the placement of 5c81372 has 18,794
scan-enable sinks and 3,758 core-reset sinks on the same numbers of levels
(``make tree-report``, runs/clock-trees.txt).

The sinks are split into clusters of at most 8 by halving the wider side of
their bounding box until each part is small enough, and a buffer is placed
at the centre of each cluster. The buffers are clustered in the same way,
level by level, until a single root is left. Each buffer is sized for its
pins and 1.5 times the half perimeter of its cluster in wire. Buffers that
synthesis put on such a net are removed first. An inverter among the sinks
gets a tree of its own and is placed at that tree's root. The cells and nets
of every tree are marked don't-touch, so repair, the clock tree and the
repair after routing neither chain nor resize them. The net from the source
to the root is left free, so that hold repair can add delay there.

Each reset synchronizer, with both its flops and its test-mode bypass mux,
is placed beside the root of its tree. The synchronized release then starts
at the centre of its domain, and the long wire lies on the reset pin's side.
Assertion through that wire is asynchronous, and the constraints bound the
pin's path to one period of its domain. A tree's driving gate whose inputs
all come from pads, the gate of ``test_mode`` and ``scan_en``, is placed at
its tree's root in the same way. Left by its pads, its 2 mm net to the root
and to a second sink came back from repair with four inverters in series
ahead of the tree, 10 levels in all (run record "Reset and high-fanout trees",
Shift enable root).

Every tree cell drives at most 8 pins, the Liberty fanout limit, so a tree of
L levels serves up to 8\ :sup:`L` sinks. The scan enable's 16,361 sinks need
5 levels and the core reset's 3,707 need 4. With the scan enable's inverter
and up to two repair buffers ahead of a root, no reset or scan-enable sink may
lie more than 8 buffers or inverters from its source (the bypass mux of its
reset synchronizer, or the gate of ``test_mode`` and ``scan_en``). The
floorplan check holds every placement to this bound. Delay cells that hold
repair puts ahead of a root are not counted as levels.

Compact derivative
------------------

The compact derivative (``minorca_compact``) is the same netlist, SRAMs, pad
order, clocks, modes and targets in a smaller die, for a board that has less
room. Its outline, pad spacing, SRAM places, grid and placement settings come
from the same layout scripts, with the chip's own settings (``make
CHIP=minorca_compact``). The die may take at most 8,330,000 um\ :sup:`2`, a
square of 2,886 um.

Outline
~~~~~~~

The pad-to-core spacing stays at 340.32 um a side, so the largest core in
that die is 2,205.12 um, a whole number of sites. Rows (3.78 um) start on the
core's south edge and the last 1.4 um at the north edge hold no row.

.. list-table::
   :header-rows: 1

   * - quantity
     - released chip
     - derivative
   * - core side
     - 2,449.44 um
     - 2,205.12 um
   * - die side
     - 3,130.08 um
     - 2,885.76 um
   * - die area
     - 9,797,401 um\ :sup:`2`
     - 8,327,611 um\ :sup:`2`
   * - core less reserve
     - 5,909,756 um\ :sup:`2`
     - 4,772,554 um\ :sup:`2`
   * - utilization with the released chip's routed areas
     - 52.46%
     - 64.95%
   * - room between the SRAM columns
     - 880.48 um
     - 636.16 um

The cell area that the derivative routes with is its own and is given with
its results (Specification, RTL freeze and outline).

Pads
~~~~

The pads keep their edges and their order, so the board sees the same pinout
order. Pads are 80 um wide IO cells in rows of 2,245.76 um between the corner
cells, and IO fillers close every gap.

.. list-table::
   :header-rows: 1

   * - edge
     - pads
     - placement
     - pitch, released chip
     - pitch, derivative
   * - west
     - 22
     - equal gaps
     - 111.7 um
     - 101.1 um
   * - north
     - 18
     - equal gaps
     - 135.3 um
     - 122.4 um
   * - east
     - 14
     - from 200 um above the reserve, upward
     - 140.7 um
     - 88.0 um for the ten link pads, 185.0 um for the four supply pads
   * - south
     - 14
     - from the corner to 200 um short of the reserve
     - 140.7 um
     - 123.3 um

On the east edge the forwarded clock, the eight data pads and
``link_out_valid`` stand 88 um apart from 841 um to 1,713 um, so that all
but ``link_out_valid`` lie below the halo of the heap's level 9 SRAM, which
stands at the core's east edge from 1,648 um up. Evenly spread, as in the
released chip, the top three of them faced that SRAM. The four supply pads
spread evenly over the rest of the edge, with VDD at 1,825 um and VSS at
2,010 um, about 500 um below the east heap strip.

The reserve is the 300 um square at the core's south-east corner (2,245 to
2,545 um in x, 340 to 640 um in y). The lowest east IO cell starts at 841
um, 200.8 um above the reserve's top edge, and the easternmost south IO cell
ends at 2,045 um, 200.4 um short of its west edge. The floorplan check
measures the distance from every pad to the reserve.

SRAMs
~~~~~

The SRAMs keep their columns, orientations and gaps: the west column flush
with the core's west edge and the east column with its east edge, stacked
from the top edge with the heap strip (200 um), the search channel and level
strip (150 um) and 40 um back gaps, and the pending SRAMs from the bottom
edge with the wait channel (150 um). The columns come 244 um closer together,
and the room between master times and pending A, which holds the input link
and input FIFO, shrinks from 841 to 595 um. The east column ends 1,008 um
above the reserve. The places are those that the macro stage prints.

Output link
~~~~~~~~~~~

In the derivative the 17 launch registers of ``link_out_data`` and
``link_out_valid`` are placed in regions 30 um deep and 30 um wide at the
core edge in front of their pads. The regions are laid out in a fixed
order, east from south and then south from east, and a region that meets an
SRAM's halo or another region moves along the edge to the nearest free
place. Sixteen of them stand within 4 um of their pad's middle, and the one
of ``link_out_valid`` 45 um below it, under the halo of level 9. The long
wires from the output FIFO and serializer then lie on paths between
``link_clk`` registers (10 ns). The forwarded clock's pad is the lowest east
pad, so the clock and the east data leave from the same 870 um of edge. The
measured window at the pins is given in the integration notes (Output link
timing at the pins).

Power grid
~~~~~~~~~~

The derivative keeps the released chip's ring, mesh, rails and SRAM straps.
The total current is that of the released chip, since the netlist and
workloads are the same. Each net has 36 TopMetal1 and 36 TopMetal2 straps
instead of 40, and the standard cells stand 1.32 times denser in the area
that the SRAMs, their halos and the reserve leave free (55% against 41%).

.. list-table::
   :header-rows: 1

   * - element
     - released chip, measured at 1.25 times
     - derivative, expected from it
   * - core current, BIST
     - 126 mA, 21 mA a supply pad
     - the same
   * - static drop, BIST
     - 0.63% (VDD), 0.65% (VSS)
     - about the same: the current a strap carries grows by the ratio of
       strap counts (1.11) and the distance it runs shrinks by 0.9
   * - Metal1 rail
     - 39.9% of the DC limit (storm)
     - about 53%: a rail fed every 60 um carries the current of the cells
       along it
   * - TopMetal1 and TopMetal2 straps and ring
     - at most 7.5% and 11.2%
     - at most about 9% and 13%
   * - vias
     - at most 11.2% (TopVia2)
     - at most about 15%
   * - pad connections
     - 10.3%
     - the same, since each pad carries the same current

Straps of the same width and pitch therefore keep every figure well inside
the limits, and a denser mesh would take signal tracks that the higher cell
density needs. The east supply pads stand about 460 um lower than in the
released chip, further from the east heap strip, so the drop is measured on
the derivative's own grid rather than taken from this table (Checks, supply).
Measured on release 1.1 at 1.25 times, the worst drop is 0.657% (VSS, BIST at
the fast corner) and the worst density 50.3% of the DC limit, on a VSS
Metal1 rail beside the west ring, against the released chip's 0.676% and
46.5% at the same corner (run record "Release 1.1").
Over each SRAM, the Metal5 straps (2 um every 20 um a net) leave about 36 of
the 48 Metal5 tracks in every 20 um free, and the TopMetal1 straps (4 um
every 60 um a net) leave about 12 of the 18 TopMetal1 tracks in every 60 um
free, about 150 across a 784 um SRAM. The stage-7 crossing of the heap
(about 80 nets over heap levels 7 and 8) needs about half of them.

One-cycle loops
~~~~~~~~~~~~~~~

The SRAMs that the two one-cycle loops read keep their sizes, column places
and pin edges, but the logic between them is placed afresh. The marker
search starts at the registered read data of marker A or B, and each heap
level's compare and select starts at the registered read data of the level
below it. ``flow/loop_wires.tcl`` takes the worst path from each SRAM's
read-data registers on the placed database (slow corner, ideal clocks,
placement wires) and sums the distance from each pin to the next.

.. list-table:: Worst path from the read-data registers, placed
   :header-rows: 1

   * - SRAM
     - released chip, slack and wire
     - derivative, slack and wire
   * - heap level 4
     - 1.090 ns, 2,081 um
     - 1.222 ns, 1,523 um
   * - heap level 5
     - 1.438 ns, 3,098 um
     - 1.727 ns, 1,901 um
   * - heap level 6
     - 1.425 ns, 1,088 um
     - 1.264 ns, 1,867 um
   * - heap level 7
     - 1.705 ns, 1,195 um
     - 1.283 ns, 1,482 um
   * - heap level 8
     - 0.705 ns, 1,971 um
     - 0.766 ns, 1,677 um
   * - heap level 9
     - 1.003 ns, 1,622 um
     - 1.537 ns, 1,317 um
   * - marker A
     - 0.982 ns, 2,288 um
     - 1.264 ns, 945 um
   * - marker B
     - 1.107 ns, 2,218 um
     - 1.426 ns, 911 um

The placer spreads each level's logic differently in the two chips, so the
wires differ by more than the 244 um that the middle lost: the marker paths
and levels 4, 5 and 9 are shorter, levels 6 and 7 longer. The worst of them,
heap level 8's read data into level 7's forwarded entry, keeps 0.77 ns at
placement. The routed slack of these paths, with the clock tree, is in the
derivative's routed results.

Placement settings
~~~~~~~~~~~~~~~~~~

The derivative's only area limit is its die (at most 8,330,000
um\ :sup:`2`), and its floorplan targets 68% utilization, up from 65% when the
divider queues added about 4% of cell area to the netlist. The placement
density stays at 0.62. Standard cells take about 55% of the core area left
free by the SRAMs, their halos and the reserve, against 41% in the released
chip, so the placer spreads them less and global routing has fewer free
tracks to spare. Each SRAM's clock pin joins the tree two
buffer levels above its nearest read-data register instead of one, so that
it leads its earliest read-data register at every corner (see SRAM clock
margins).
