Integration notes
=================

minorca-tis is delivered as one flat chip with its pad ring, seal ring and
fill. These notes give what the board and the frame's firmware must provide
around it. Pin functions and timing are in the interface chapter.

Supplies
--------

The core runs at 1.2 V (1.08 V at the slow corner) and the IO cells at
3.3 V. Core supply enters only through the six VDD and six VSS pads: two
pairs on the north edge, two on the south edge, one on the west and one on
the east edge. Every one of them must be bonded, because the grid is sized
for the peak workload with all twelve carrying current. Each edge has one
IOVDD and one IOVSS pad.

The analog reserve, a 300 um square at the core's south-east corner, holds
no cells, fill or signal wires, and no pad lies within 200 um of it. It is
kept for a process monitor and its clamp, which are not part of this
delivery.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - note
   * - ``core_clk``
     - 118 MHz
     - board oscillator
     - 25 MHz in scan shift
   * - ``link_clk``
     - 100 MHz
     - the frame FPGA, forwarded with the input link
     - returned on ``link_out_clk`` with the output link
   * - ``ring_clk``
     - 10 MHz
     - the frame's ring master
     - shared by every chip of the ring

The three clocks need no fixed phase. The receiver of the output link must
sample ``link_out_data`` and ``link_out_valid`` on the rising edge of
``link_out_clk``, with the 5.0 ns setup budget and 0 ns hold budget of the
interface chapter at its pins.

Start-up
--------

1. Hold all three resets low for at least 500 ns with every clock running.
2. Release them in any order. Keep ``test_mode`` and ``scan_en`` low.
3. With ``bist_en`` high at the release of ``core_rst_n``, the memory BIST
   runs for about 5,200 core cycles and then ``bist_done`` rises with
   ``bist_fail`` valid. Lower ``bist_en`` to start operation.
4. Wait for ``STATUS`` bit 0 (ready), which is set 520 core cycles after the
   core reset is released, or after BIST and the following initialization.
5. Program ``DEAD_TIME`` and ``CHANNEL_ENABLE`` over the ring, then start the
   input link with a cycle of ``link_in_valid`` low.

Channels lock on their own once their markers and the master's markers
arrive. ``LOCK_STATUS`` shows which channels are locked.

Register ring
-------------

The chip is one hop of the frame's daisy-chained register ring. It delays
every frame by exactly 60 ``ring_clk`` cycles, so the ring master can compute
the return time of a frame from the number of chips in the ring. A frame for
a chip whose core is in reset returns with status ``10``.

Test
----

Scan uses eight chains through the link data pins, so the tester drives
``link_in_data[7:0]`` and observes ``link_out_data[7:0]`` with ``test_mode``
and ``scan_en`` high and every clock at 25 MHz. The SRAMs are disabled while
shifting. Memory BIST needs only ``bist_en`` and a core reset.
