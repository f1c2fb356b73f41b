Integration notes
=================

minorca-tis is delivered as one flat chip, 3,130.08 um square, with its pad
ring, seal ring and fill. These notes give what the board, the frame's
firmware and the production tester must provide around it. Pin functions are
in the interface chapter, and the behaviour behind them in the specification.

Pad ring
--------

The ring holds 68 pads of the kit's 3.3 V IO library: 48 signal pads, six VDD
and six VSS core supply pads, and one IOVDD and one IOVSS pad on each edge.
Every pad cell is 180 um deep and has one 70 um square bond pad on its outer
side, between the cell and the 70 um seal ring. The bond pad is the pin of
its port, and its centre lies 105 um in from the die edge.

The tables below give the pads of each edge in order, west and east from
south to north, north and south from west to east. The position is the bond
pad's centre along the edge, in um from the die's south-west corner, read
from the placed chip of 9b24fe7 and the same in the first release build, at
69e1052 (run record "Release 1.0"). The pads are spread evenly between the
corner cells, except that the east and south pads keep 200 um clear of the
analog reserve, a 300 um square at the core's south-east corner. The
smallest bond pad pitch is 111 um, on the west edge.

.. list-table:: West edge
   :header-rows: 1
   :widths: 6 24 24 8 14 10 14

   * - slot
     - pad
     - cell
     - dir
     - clock
     - drive
     - position
   * - 1
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - supply
     -
     -
     - 391
   * - 2 to 9
     - ``link_in_data[0]`` to ``link_in_data[7]``
     - ``sg13g2_IOPadIn``
     - in
     - ``link_clk``
     -
     - 503, 615, 726, 838, 950, 1062, 1173, 1285
   * - 10
     - VSS
     - ``sg13g2_IOPadVss``
     - supply
     -
     -
     - 1397
   * - 11
     - ``link_clk``
     - ``sg13g2_IOPadIn``
     - in
     - (clock)
     -
     - 1509
   * - 12
     - VDD
     - ``sg13g2_IOPadVdd``
     - supply
     -
     -
     - 1620
   * - 13
     - ``link_in_valid``
     - ``sg13g2_IOPadIn``
     - in
     - ``link_clk``
     -
     - 1732
   * - 14 to 21
     - ``link_in_data[8]`` to ``link_in_data[15]``
     - ``sg13g2_IOPadIn``
     - in
     - ``link_clk``
     -
     - 1844, 1956, 2067, 2179, 2291, 2403, 2514, 2626
   * - 22
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - supply
     -
     -
     - 2738

.. list-table:: North edge
   :header-rows: 1
   :widths: 6 24 24 8 14 10 14

   * - slot
     - pad
     - cell
     - dir
     - clock
     - drive
     - position
   * - 1
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - supply
     -
     -
     - 415
   * - 2
     - ``core_rst_n``
     - ``sg13g2_IOPadIn``
     - in
     - async
     -
     - 550
   * - 3
     - ``link_rst_n``
     - ``sg13g2_IOPadIn``
     - in
     - async
     -
     - 685
   * - 4
     - ``ring_rst_n``
     - ``sg13g2_IOPadIn``
     - in
     - async
     -
     - 821
   * - 5
     - VDD
     - ``sg13g2_IOPadVdd``
     - supply
     -
     -
     - 956
   * - 6
     - VSS
     - ``sg13g2_IOPadVss``
     - supply
     -
     -
     - 1091
   * - 7
     - ``core_clk``
     - ``sg13g2_IOPadIn``
     - in
     - (clock)
     -
     - 1226
   * - 8
     - ``test_mode``
     - ``sg13g2_IOPadIn``
     - in
     - static
     -
     - 1362
   * - 9
     - ``scan_en``
     - ``sg13g2_IOPadIn``
     - in
     - static in operation
     -
     - 1497
   * - 10
     - ``bist_en``
     - ``sg13g2_IOPadIn``
     - in
     - static
     -
     - 1632
   * - 11
     - ``ring_clk``
     - ``sg13g2_IOPadIn``
     - in
     - (clock)
     -
     - 1767
   * - 12
     - VDD
     - ``sg13g2_IOPadVdd``
     - supply
     -
     -
     - 1903
   * - 13
     - VSS
     - ``sg13g2_IOPadVss``
     - supply
     -
     -
     - 2038
   * - 14
     - ``ring_in``
     - ``sg13g2_IOPadIn``
     - in
     - ``ring_clk``
     -
     - 2173
   * - 15
     - ``ring_out``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``ring_clk``
     - 16 mA
     - 2309
   * - 16
     - ``bist_done``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``ring_clk``
     - 16 mA
     - 2444
   * - 17
     - ``bist_fail``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``ring_clk``
     - 16 mA
     - 2579
   * - 18
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - supply
     -
     -
     - 2714

.. list-table:: East edge
   :header-rows: 1
   :widths: 6 24 24 8 14 10 14

   * - slot
     - pad
     - cell
     - dir
     - clock
     - drive
     - position
   * - 1
     - ``link_out_clk``
     - ``sg13g2_IOPadOut30mA``
     - out
     - (forwarded ``link_clk``)
     - 30 mA
     - 881
   * - 2 to 9
     - ``link_out_data[0]`` to ``link_out_data[7]``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``link_out_clk``
     - 30 mA
     - 1021, 1162, 1303, 1444, 1584, 1725, 1866, 2006
   * - 10
     - ``link_out_valid``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``link_out_clk``
     - 30 mA
     - 2147
   * - 11
     - VDD
     - ``sg13g2_IOPadVdd``
     - supply
     -
     -
     - 2288
   * - 12
     - VSS
     - ``sg13g2_IOPadVss``
     - supply
     -
     -
     - 2428
   * - 13
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - supply
     -
     -
     - 2569
   * - 14
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - supply
     -
     -
     - 2710

.. list-table:: South edge
   :header-rows: 1
   :widths: 6 24 24 8 14 10 14

   * - slot
     - pad
     - cell
     - dir
     - clock
     - drive
     - position
   * - 1
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - supply
     -
     -
     - 420
   * - 2
     - VDD
     - ``sg13g2_IOPadVdd``
     - supply
     -
     -
     - 561
   * - 3
     - VSS
     - ``sg13g2_IOPadVss``
     - supply
     -
     -
     - 702
   * - 4
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - supply
     -
     -
     - 842
   * - 5
     - VDD
     - ``sg13g2_IOPadVdd``
     - supply
     -
     -
     - 983
   * - 6
     - VSS
     - ``sg13g2_IOPadVss``
     - supply
     -
     -
     - 1124
   * - 7 to 14
     - ``link_out_data[8]`` to ``link_out_data[15]``
     - ``sg13g2_IOPadOut30mA``
     - out
     - ``link_out_clk``
     - 30 mA
     - 1264, 1405, 1546, 1686, 1827, 1968, 2109, 2249

The input cells have no pull resistor (the kit's netlist of
``sg13g2_IOPadIn`` holds only its protection diodes and level shifter), so
every input must be driven or tied on the board. In operation ``test_mode``
and ``scan_en`` are tied low, and ``bist_en`` is low unless the memory BIST
is wanted.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative has the same pads in the same order on a 2,885.76 um
die, each with its bond pad 105 um in from the die edge. Its bond pad
positions, slot by slot in the order of the tables above and in um from the
die's south-west corner, come from its routed chip in release 1.1. The east
edge's link pads stand 88 um apart, its smallest pitch.

.. list-table:: Bond pad positions of the compact derivative
   :header-rows: 1
   :widths: 10 90

   * - edge
     - positions of slots 1 onward
   * - west
     - 381, 482, 583, 684, 785, 886, 987, 1088, 1190, 1291, 1392, 1493, 1594,
       1695, 1796, 1897, 1999, 2100, 2201, 2302, 2403, 2504
   * - north
     - 402, 524, 647, 769, 892, 1014, 1136, 1259, 1381, 1504, 1626, 1748,
       1871, 1993, 2116, 2238, 2360, 2483
   * - east
     - 881, 969, 1057, 1145, 1233, 1321, 1409, 1497, 1585, 1673, 1865, 2050,
       2235, 2420
   * - south
     - 403, 526, 649, 772, 896, 1019, 1142, 1265, 1389, 1512, 1635, 1758,
       1882, 2005

Supplies and bonding
~~~~~~~~~~~~~~~~~~~~

The core runs at 1.2 V and the IO cells at 3.3 V. Timing is signed off at
the kit's slow corner (core 1.08 V, IO 3.0 V, 125 °C) and fast corner
(1.32 V, 3.6 V, -40 °C), so both supplies and the die temperature must stay
within those corners.

Core supply enters only through the six VDD and six VSS pads: two pairs on
the north edge, two on the south edge, one on the west and one on the east
edge. Each has a strap of its own to the core ring. Every one of them must be
bonded, because the grid is sized with all twelve carrying current
(Floorplan, power and clocking, section Power grid). The IO supply pads, one
IOVDD and one IOVSS pad an edge, feed the pad ring's IO rails and are bonded
like the rest.

The core's worst load is the memory BIST on all eleven SRAMs, 136.9 mW. The
trigger storm draws 174.9 mW in all, but 67.4 mW of that is the output pads
driving the board's 10 pF, which the IO supply carries (run record "Peak
power and supply", section Trigger storm).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - in operation
     - in scan shift
     - source
   * - ``core_clk``
     - 118 MHz (8.474 ns)
     - 25 MHz
     - board oscillator
   * - ``link_clk``
     - 100 MHz
     - 25 MHz
     - the frame FPGA, forwarded with the input link, and returned on
       ``link_out_clk`` with the output link
   * - ``ring_clk``
     - 10 MHz
     - 25 MHz
     - the frame's ring master, shared by every chip of the ring

The three clocks are asynchronous to each other and need no fixed phase. The
constraints take each with a 50% duty cycle and allow it a setup uncertainty
of 0.25 ns (``core_clk``), 0.30 ns (``link_clk`` and ``link_out_clk``) and
3.0 ns (``ring_clk``), within which the jitter of the board's clock sources
must stay.

Timing at the pins
------------------

The budgets below are taken at the chip's pins, against the rising edge of
the named clock at its own pad. The board drivers are modelled as the kit's
``sg13g2_buf_4`` and every output drives 10 pF (board constraints).

.. list-table::
   :header-rows: 1
   :widths: 26 18 36 20

   * - pins
     - clock
     - at the pins
     - constraints
   * - ``link_in_valid``, ``link_in_data[15:0]``
     - ``link_clk``
     - arrive 0 to 4.5 ns after the edge
     - link
   * - ``link_out_valid``, ``link_out_data[15:0]``
     - ``link_out_clk``
     - valid at least 5.0 ns before the sampling edge and held 0 ns after
       it, into 10 pF
     - link
   * - ``link_out_clk``
     - ``link_clk``
     - each edge timed against the ``link_clk`` edge that launches it, with
       no budget asked of the board
     - clocks
   * - ``ring_in``
     - ``ring_clk``
     - arrive 0 to 40 ns after the edge
     - ring
   * - ``ring_out``, ``bist_done``, ``bist_fail``
     - ``ring_clk``
     - valid at least 45 ns before the sampling edge and held 0 ns after it,
       into 10 pF
     - ring
   * - ``core_rst_n``, ``test_mode``, ``scan_en``, ``bist_en``
     - ``core_clk``
     - arrive 0 to 4.24 ns after the edge (half a period)
     - core
   * - ``link_rst_n``
     - ``link_clk``
     - arrive 0 to 5.0 ns after the edge (half a period)
     - link
   * - ``ring_rst_n``
     - ``ring_clk``
     - arrive 0 to 40 ns after the edge
     - ring
   * - every input but the clocks, in scan shift
     - each of the three, at 40 ns
     - change 0 to 18 ns after the edge (45% of the cycle)
     - shift
   * - ``link_out_valid``, ``link_out_data[15:0]``, ``ring_out``,
       ``bist_done``, ``bist_fail``, in scan shift
     - each of the three, at 40 ns
     - valid from 20 ns after the edge (50% of the cycle) until the next
       edge
     - shift

The reset pins are released asynchronously and synchronized in the chip, so
in operation the board needs only their minimum low time (Resets and
start-up). In func and mbist each reset pin is bounded to one period of its
own clock on its way to its synchronizer. ``bist_en`` is static while the
chip runs and is bounded to one core period. The constraints hold
``test_mode``, ``scan_en`` and ``bist_en`` by case analysis in the modes in
which they are constant.

The output link leaves the chip with its forwarded clock, so the receiver
samples ``link_out_data`` and ``link_out_valid`` on the rising edge of
``link_out_clk``. Its setup time and the board's skew between data and clock
must fit in the 5.0 ns. The chip promises no hold beyond the edge, so any
hold time that the receiver needs must come from the board's routing.

Output link timing at the pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window below is measured on each routed chip by ``make link-window``
(``checks/link_window.tcl``), with propagated clocks, extracted wires, the
constraints' 5% derates and 10 pF on every pin. Times run from the rising
edge of ``link_out_clk`` at its pin. The earliest change pairs the earliest
data with the latest clock at the fast corner, and the latest settling pairs
the latest data with the earliest clock at the slow corner. The data pins
then hold at least the earliest change after each edge, and settle at most
the latest settling after it, so that the receiver and the board share the
rest of the 10 ns period.

.. list-table::
   :header-rows: 1

   * - chip
     - earliest change after the edge, fast corner
     - latest settling after the edge, slow corner
     - run
   * - released chip
     - RELEASED_EARLY
     - RELEASED_LATE
     - RELEASED_RUN
   * - compact derivative
     - COMPACT_EARLY
     - COMPACT_LATE
     - COMPACT_RUN

The check fails when a data pin changes before the edge or settles later
than the period less the 5.0 ns output budget. In the released chip the
launch registers lie 0.7 to 2.2 mm from their pads, in the derivative within
45 um of their pad along the core edge (Floorplan, power and clocking, Compact
derivative), and both windows lie inside the budget with more than 0.3 ns
of hold and 1.4 ns of setup to spare.

The register ring passes ``ring_out`` of one chip to ``ring_in`` of the next
on the shared ``ring_clk``. The two budgets do not close on their own. The
output budget lets ``ring_out`` settle as late as 55 ns after the edge,
while the next chip's input budget expects it by 40 ns. A ring of these
chips therefore relies on the real delay from ``ring_clk`` to ``ring_out``
at the pins, plus the board's delay and the ``ring_clk`` skew between
chips, staying under 40 ns. For hold, the ``ring_clk`` skew between two
neighbours must stay below the shortest such delay.

.. list-table::
   :header-rows: 1

   * - delay from ``ring_clk`` to ``ring_out`` at the pins, into 10 pF
     - value
   * - longest, slow corner
     - 7.52 ns
   * - shortest, fast corner
     - 2.32 ns

Both figures come from the first release build, at 69e1052 (run record
"Release 1.0"): the routed chip with extracted wires, one corner a session, func mode,
without the sign-off derate. The path runs from ``ring_clk``'s pin through
the ring's clock tree to the last ring register and its output pad, which
takes 5.18 ns (slow) and 1.57 ns (fast) of it into the 10 pF. With 7.52 ns of
the 40 ns used, the board's delay and the ``ring_clk`` skew between chips may
take up to about 32 ns, and hold between neighbours holds for skews under
2.3 ns.

Resets and start-up
-------------------

Each reset pin is asserted asynchronously and released through a two-stage
synchronizer in its own domain. What each reset clears, and how the running
domains block their side of a crossing meanwhile, is given in the
specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - reset
     - minimum low
     - in service after release
   * - ``core_rst_n``
     - 500 ns
     - ``STATUS`` bit 0 (ready) is set 520 core cycles after release
       (4.41 us at 118 MHz), which covers the synchronizer and the
       512-cycle initialization of the heap levels and the pending pool
       (specification, section Initialization)
   * - ``link_rst_n``
     - 500 ns
     - the input link is accepted after a cycle with ``link_in_valid`` low,
       sampled at or after the third rising ``link_clk`` edge after release
       and at or after the third after ``STATUS`` bit 0 is set
       (specification, section Input framing)
   * - ``ring_rst_n``
     - 500 ns
     - frames whose start bit is sampled at or after the third rising
       ``ring_clk`` edge after release

The minimum low time holds with every clock running. It covers five
``ring_clk`` cycles, so that the synchronizers of every domain have cleared.
A start-up runs as follows.

1. Bring up the supplies and start all three clocks, with ``test_mode``,
   ``scan_en`` and ``bist_en`` low.
2. Hold the three resets low for at least 500 ns, then release them in any
   order.
3. Wait for ``STATUS`` ready, read over the register ring.
4. Program ``DEAD_TIME`` and ``CHANNEL_ENABLE`` over the ring.
5. Start the input link with a cycle of ``link_in_valid`` low.

Channels lock on their own once their markers and the master's markers
arrive, and ``LOCK_STATUS`` shows which are locked. Resets may later be
asserted alone or together, in any order. A link reset held alone for longer
than 2\ :sup:`38` master ticks must be joined by a core reset (specification,
section Resets).

Register ring
-------------

The chip is one hop of the frame's daisy-chained register ring. Its
``ring_in`` takes frames from the previous chip or from the ring master, and
its ``ring_out`` passes them on. The ring master reaches a register of this
chip with a frame whose hop count is the number of chips ahead of it, and
finds the result in the same frame when it comes back round. The frame
format, the hop count, the status codes, the spacing of frames and the fixed
delay through each chip are in the interface chapter, section Register ring.
The register map, with the order of the per-SRAM BIST flags, is in its
section Registers.

The registers lie in the core clock domain, so a frame for the chip while
its core is in reset comes back with status ``10`` and writes nothing.

Memory BIST
-----------

The memory BIST runs March C- on all eleven SRAMs at once through their BIST
ports, at the functional clocks. It is started from the pins alone.

1. Set ``bist_en`` high, with ``test_mode`` and ``scan_en`` low and every
   clock running.
2. Hold ``core_rst_n`` low for at least 500 ns and release it. ``bist_en``
   is sampled at this release, and raising it at any other time has no
   effect.
3. The BIST takes about 5,200 core cycles (44 us at 118 MHz). On the final
   netlist of the frozen RTL ``bist_done`` rose after 5,171 core cycles
   (Gate-level checks, section Results).
4. The engine sets ``STATUS`` bit 1 (BIST done), bit 2 if any SRAM failed,
   and one flag for each SRAM in ``BIST_FAIL_FLAGS``. The 512-cycle
   initialization follows, after which ``STATUS`` reads ready.
5. ``bist_done`` rises in the ring domain, and ``bist_fail`` is valid with
   it. Both change on ``ring_clk`` with the output timing of ``ring_out``
   and stay until the next core or ring reset, so ``ring_clk`` must run and
   ``ring_rst_n`` be high for them to show.
6. Lower ``bist_en`` to start operation. The input link is ignored while
   ``bist_en`` is high.

The order of events and the behaviour after a ring reset alone are in the
specification, section Memory BIST.

Scan test
---------

All 18,679 flops are scan flops on eight chains. Each chain lies in one clock
domain, so no lockup latch is needed, and chain n enters on
``link_in_data[n]`` and leaves on ``link_out_data[n]``. The lengths come from
the chain list of the placed chip of 04a29c0, and its final netlist shifted
the same lengths in the scan shift check of its ``make signoff``.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - scan in
     - scan out
   * - 0
     - ``core_clk``
     - 2,910
     - ``link_in_data[0]``
     - ``link_out_data[0]``
   * - 1
     - ``core_clk``
     - 2,910
     - ``link_in_data[1]``
     - ``link_out_data[1]``
   * - 2
     - ``core_clk``
     - 2,910
     - ``link_in_data[2]``
     - ``link_out_data[2]``
   * - 3
     - ``core_clk``
     - 2,910
     - ``link_in_data[3]``
     - ``link_out_data[3]``
   * - 4
     - ``core_clk``
     - 2,910
     - ``link_in_data[4]``
     - ``link_out_data[4]``
   * - 5
     - ``core_clk``
     - 2,911
     - ``link_in_data[5]``
     - ``link_out_data[5]``
   * - 6
     - ``link_clk``
     - 1,053
     - ``link_in_data[6]``
     - ``link_out_data[6]``
   * - 7
     - ``ring_clk``
     - 165
     - ``link_in_data[7]``
     - ``link_out_data[7]``

A full load or unload takes 2,911 shift cycles, 116.4 us at the tester's
40 ns.

Revision 2 has 18,695 scan flops. Its 16 flag flops join the chain of
``u_core.u_reg_file.events_q[0]`` after that flop, so that chain holds 16
flops more, 2,926 or 2,927, and a full load or unload takes at most 2,927
shift cycles (117.1 us). The other chains are as above. The chain list of revision 2 is written by its layout
stage (ECO chapter).

The scan flops' enable, the clock gates' test enable, the SRAM disable and
the select of the scan output multiplexers are one net, ``test_mode`` and
``scan_en`` together. ``scan_en`` alone therefore does nothing while
``test_mode`` is low. ``test_mode`` alone bypasses the three reset
synchronizers, so that each reset pin clears its domain directly, and the
reset pins must stay high through shift and capture.

.. list-table::
   :header-rows: 1

   * - phase
     - ``test_mode``
     - ``scan_en``
     - clock gates
     - SRAMs
     - ``link_out_data[7:0]``
   * - shift
     - high
     - high
     - open
     - disabled
     - scan outputs
   * - capture
     - high
     - low
     - follow their functional enables
     - functional ports
     - functional data

Tester protocol
~~~~~~~~~~~~~~~

The tester cycle is 40 ns (25 MHz), and every time below is taken from the
rising clock edge that starts a cycle.

* Before the first shift cycle, ``test_mode`` is set high and the three reset
  pins are held high (inactive). They stay so through shift and capture.
  ``bist_en`` is low.
* Every input that the tester drives (the scan inputs ``link_in_data[7:0]``
  and ``scan_en``) changes between 0 and 18 ns after the edge (45% of the
  cycle).
* The scan outputs ``link_out_data[7:0]`` are strobed from 20 ns after an
  edge (50% of the cycle) until the next edge.
* In shift ``scan_en`` is high, and the ``core_clk``, ``link_clk`` and
  ``ring_clk`` pads each pulse once per tester cycle.
* ``scan_en`` goes low before a capture and high after it, 0 to 18 ns after
  a clock edge like any other input. The tester strobes no scan output in
  the tester cycle in which ``scan_en`` changed, and the first unload strobe
  comes in the next cycle. The path from ``scan_en`` through the scan output
  multiplexers to ``link_out_data[7:0]`` thus has two tester cycles.
* In capture, with ``scan_en`` low and settled for at least one full tester
  cycle after its change, one clock domain at a time gets one capture pulse
  while the other two clocks are held still. The capture pulse comes at
  least one tester cycle (40 ns) after the last shift edge, and the first
  shift edge at least one tester cycle after the capture pulse.

The shift constraints model this protocol with an input delay of 0 to 18 ns
and an output delay of 0 to 20 ns against each of the three clocks at 40 ns,
and with the drivers and 10 pF loads of operation. Capture takes one domain
at a time because the paths between the asynchronous domains are only
bounded, not timed. The capture constraints time every domain at its
functional period, which is shorter than the tester's spacing of the pulses.

Hand-off views
--------------

``make handoff`` builds the views of the routed chip under ``build/handoff``
and reads each of them back.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - view
     - file
     - content
   * - netlist
     - ``minorca_chip.v``
     - the final netlist with its pad cells, without the bond pads, corner
       cells, IO fillers and fill cells
   * - abstract
     - ``minorca_chip.lef``
     - the die, 3,130.08 um square, with a pin at each bond pad (the 48
       signals, VDD, VSS, IOVDD and IOVSS) and every used layer blocked
   * - constraints
     - ``func.sdc``, ``shift.sdc``, ``capture.sdc``, ``mbist.sdc``
     - one for each mode, as read after the clock tree, with propagated
       clocks
   * - parasitics
     - ``minorca_chip.slow.spef``, ``minorca_chip.fast.spef``
     - the kit's nominal extraction with capacitance scaled by 1.12 (slow)
       and 0.88 (fast), the spread of its maximum and minimum rule sets
   * - timing models
     - ``minorca_chip.slow.lib``, ``minorca_chip.typ.lib``,
       ``minorca_chip.fast.lib``
     - func mode at the slow (1.08 V, 125 °C), typical (1.20 V, 25 °C) and
       fast (1.32 V, -40 °C) corners, as the libraries
       ``minorca_chip_slow_1p08V_125C``, ``minorca_chip_typ_1p20V_25C`` and
       ``minorca_chip_fast_1p32V_m40C``
   * - read-back
     - ``check.txt``
     - the netlist linked with the func constraints and the slow parasitics,
       the other modes' constraints, the three models and the abstract

Each model is written in a session of its own corner, the typical one on
the nominal parasitics of the routed chip (``build/flow/final.spef``). The
models carry no board driving cell, so input slew is one of their indices.
``link_out_clk`` appears in them as an output timed from ``link_clk``, as a
board sees it, and not as a generated clock. The logs of each view lie beside
it, and the per-corner copies of the func constraints in
``build/handoff_work``. The GDS with seal ring and fill is
``build/flow/final.gds``, built by the same target.

Not analysed or checked
-----------------------

* Simultaneous switching of the output link was not analysed. The east edge
  carries ten 30 mA drivers (``link_out_clk``, ``link_out_data[7:0]``,
  ``link_out_valid``) and the south edge eight (``link_out_data[15:8]``),
  each group on its edge's single IOVDD and IOVSS pair. The east pair
  stands north of its drivers and the south pair west of them. The storm's
  output pad power was measured as power only.
* The 10 pF board load is above the output cells' maximum capacitance in the
  kit's slow Liberty (2.1 pF for the 16 mA cell, 2.6 pF for the 30 mA cell).
  Their delays are read from tables that reach 15 pF.
* The kit's extra DRC rules were not run, nor its stricter antenna deck. The
  router's and sign-off's antenna checks pass, and the kit's deck passes with
  its main and density rules. The deck's markers of the kit's bond pad
  against its IO cell (``Pad.fR``) are noted by sign-off and not counted
  (run record "Whole sign-off runs").
* LVS holds the SRAMs, pad cells, corner cells and bond pads as the kit's
  black boxes, so their insides are taken as the kit gives them.
* The analog reserve is empty, with no cells, no signal wires and no fill.
  The process monitor and its clamp are not part of this chip.
* Capture has not been simulated on any netlist, and no test patterns or
  fault coverage exist yet. The scan shift has been simulated on gate-level
  netlists without delays, so the tester timing above rests on the shift
  mode's timing analysis alone.
* A ring of several chips has not been simulated, and the ring's timing
  between chips rests on the two figures of the final run above.
* The package, its bond wires, the order in which the core and IO supplies
  come up, and ESD beyond the kit's pad cells are not specified or analysed.
