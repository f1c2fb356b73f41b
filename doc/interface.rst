Interface
=========

minorca-tis is seen through 48 signal pins: the input link on the west edge,
the output link on the east and south edges, and the clocks, resets, register
ring and test pins on the north edge. This chapter gives every pin, record,
ring frame and register fully enough to verify the chip from its pins. The
behaviour behind them is in the specification.

Pins
----

All signal pads are 3.3 V IO cells of the kit. Inputs are ``sg13g2_IOPadIn``,
the output link uses ``sg13g2_IOPadOut30mA`` and the north outputs
``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 12 48

   * - pin
     - dir
     - edge
     - clock
     - function
   * - ``link_clk``
     - in
     - west
     - (clock)
     - input link clock, 100 MHz, forwarded by the frame FPGA
   * - ``link_in_valid``
     - in
     - west
     - ``link_clk``
     - beat valid
   * - ``link_in_data[15:0]``
     - in
     - west
     - ``link_clk``
     - beat data; bits 7 to 0 are the scan inputs of chains 7 to 0
   * - ``core_clk``
     - in
     - north
     - (clock)
     - core clock, 118 MHz
   * - ``ring_clk``
     - in
     - north
     - (clock)
     - register ring clock, 10 MHz
   * - ``core_rst_n``
     - in
     - north
     - async
     - core reset, active low
   * - ``link_rst_n``
     - in
     - north
     - async
     - link reset, active low
   * - ``ring_rst_n``
     - in
     - north
     - async
     - ring reset, active low
   * - ``ring_in``
     - in
     - north
     - ``ring_clk``
     - serial frames from the previous chip of the ring
   * - ``ring_out``
     - out
     - north
     - ``ring_clk``
     - serial frames to the next chip of the ring
   * - ``test_mode``
     - in
     - north
     - static
     - scan test mode; takes each reset straight from its pin
   * - ``scan_en``
     - in
     - north
     - every clock in shift
     - scan shift enable, read only while ``test_mode`` is high; opens
       every clock gate
   * - ``bist_en``
     - in
     - north
     - static
     - memory BIST request, sampled at core reset release
   * - ``bist_done``
     - out
     - north
     - ``ring_clk``
     - memory BIST finished
   * - ``bist_fail``
     - out
     - north
     - ``ring_clk``
     - memory BIST found a fault, valid while ``bist_done`` is high
   * - ``link_out_clk``
     - out
     - east
     - (clock)
     - ``link_clk`` forwarded with the output data
   * - ``link_out_valid``
     - out
     - east
     - ``link_out_clk``
     - beat valid
   * - ``link_out_data[7:0]``
     - out
     - east
     - ``link_out_clk``
     - beat data; scan outputs of chains 7 to 0 in scan shift
   * - ``link_out_data[15:8]``
     - out
     - south
     - ``link_out_clk``
     - beat data

The supply pads are six VDD and six VSS core pads (two pairs north, two pairs
south, one pair west, one pair east) and one IOVDD and one IOVSS pad on each
edge.

Pin timing
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - interface
     - reference
     - budget outside the chip
     - load or driver
   * - ``link_in_valid``, ``link_in_data``
     - ``link_clk`` at its pad, rising edge
     - input delay 0.0 ns minimum, 4.5 ns maximum
     - ``sg13g2_buf_4`` driver
   * - ``link_out_valid``, ``link_out_data``
     - ``link_out_clk`` at its pad, rising edge
     - output delay 0.0 ns hold, 5.0 ns setup
     - 10 pF
   * - ``ring_in``
     - ``ring_clk`` at its pad
     - input delay 0 to 40 ns
     - ``sg13g2_buf_4`` driver
   * - ``ring_out``, ``bist_done``, ``bist_fail``
     - ``ring_clk`` at its pad
     - output delay 0 to 45 ns
     - 10 pF
   * - every pin in scan shift (40 ns clocks)
     - the pin's clock
     - 45% of the cycle in, 50% out
     - as above

Data on both links is launched and sampled on the rising clock edge. The
output link data is launched from ``link_clk`` and leaves beside its forwarded
clock, so the receiver samples it with ``link_out_clk``.

Link records
------------

Both links carry 48-bit records in three 16-bit beats, most significant beat
first, with the valid pin high on each beat. Beat 0 carries bits 47 to 32,
beat 1 bits 31 to 16 and beat 2 bits 15 to 0. A sender leaves valid low for
at least one cycle after at most every eight records. Data is 0 while valid
is low on the output link, and is ignored on the input link.

Input records
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - trigger (type 1)
     - channel marker (type 2)
     - master marker (type 3)
   * - 47:46
     - ``01``
     - ``10``
     - ``11``
   * - 45:42
     - channel 0 to 15
     - channel 0 to 15
     - ignored
   * - 41:40
     - ignored
     - pulse number
     - pulse number
   * - 39:0
     - local timestamp
     - local timestamp of the marker
     - master timestamp of the marker

A channel's triggers are sent in local-time order. A trigger may follow
markers of its channel with later counts by at most one marker interval (the
lateness bound), but never a later trigger of its channel. A trigger is never
sent ahead of a marker of its channel with an earlier local time. Master time
advances by at most 2\ :sup:`38` ticks per microsecond. Master markers come at
least 1 us apart. While a trigger waits in the pending pool, fewer than 64
later markers of its channel and fewer than 256 later master markers arrive,
the depths of the marker and master-time tables. At the 100 kHz marker rate
both always hold.

Type ``00`` is reserved. A record of type ``00`` is dropped and counted in
``FRAMING_ERRORS``. The pulse number is the marker pulse count modulo 4,
common to the master and to all channels. Local timestamps count in the
channel's own sample clock and master timestamps in the frame master's clock,
each modulo 2\ :sup:`40`.

Output records
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - segment record
   * - 47:46
     - ``01``
   * - 45:42
     - channel
   * - 41:40
     - ``00``
   * - 39:0
     - master time of the trigger

The output link inserts one cycle with ``link_out_valid`` low after every
eighth record sent without a gap and whenever it has nothing to send, so it
carries at most 32 M records/s.

Register ring
-------------

The chips of a frame form a ring. Each chip receives frames on ``ring_in`` and
sends them on ``ring_out``, one bit per rising ``ring_clk`` edge, most
significant bit first. The line idles at 0. A frame is 52 bits long.

.. list-table::
   :header-rows: 1

   * - bit (first sent first)
     - field
     - meaning
   * - 51
     - start
     - always 1
   * - 50:43
     - hop
     - chips still to pass before the target
   * - 42
     - write
     - 1 for a write, 0 for a read
   * - 41:34
     - address
     - register word address
   * - 33:2
     - data
     - write data, or read data on return
   * - 1:0
     - status
     - ``00`` not served, ``01`` done, ``10`` refused, ``11`` no such register

Every frame is received whole and sent on ``ring_out`` with its start bit
exactly 60 ``ring_clk`` cycles after its start bit was sampled on
``ring_in``. A chip changes a frame as follows:

.. list-table::
   :header-rows: 1

   * - frame received
     - frame sent
   * - status not ``00``
     - unchanged
   * - status ``00``, hop not 0
     - hop decremented by 1, the rest unchanged
   * - status ``00``, hop 0, core logic in reset, ``core_clk`` stopped, or
       no answer from the core in time
     - status ``10``, the rest unchanged, nothing written
   * - status ``00``, hop 0, address not in the register map
     - status ``11``, data 0 for a read, nothing written
   * - status ``00``, hop 0, read
     - status ``01``, data replaced by the register's value
   * - status ``00``, hop 0, write
     - status ``01``, data unchanged, the register written

Status ``01`` or ``11`` means that the access was made, and status ``10`` that
it was not, with the one exception below. Rising ``ring_clk`` edges are
numbered here from the one that sampled the frame's start bit (edge 0). The
core makes the access only if it starts it by edge 55, and the frame is sent
with status ``10`` if the core has not answered by edge 59. Later frames for
the chip are refused as well until the core has answered, which it does within
a few core cycles once ``core_clk`` runs, so every frame whose start bit is
sampled after the clock has started again is served.

There is one exception. If ``core_clk`` stops between edge 52 and three
``core_clk`` cycles after edge 55, an access that the core has already started
is made when the clock starts again, although the frame has left with status
``10``. A ring reset while the clock is stopped cancels that access.

The ring master must start frames at least 64 ``ring_clk`` cycles apart. A
start bit within 61 cycles of the previous one is taken as part of that frame.
A write to a read-only register is ignored and answered with status ``01``. A
write takes effect in the core within 8 ``ring_clk`` cycles of the frame's
last bit, before the frame leaves. A read returns the value that the register
held in a core cycle within 8 ``ring_clk`` cycles of the frame's last bit.

Registers
---------

Registers are 32 bits wide and lie in the core clock domain. Unused bits read
0 and ignore writes. Counters count events in the core clock domain, wrap at
2\ :sup:`32` (the two link counters at 2\ :sup:`16`), and are cleared only by
``core_rst_n`` (the link counters by ``link_rst_n``).

.. list-table::
   :header-rows: 1
   :widths: 10 26 8 12 44

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - RO
     - see below
     - chip identifier and revision
   * - 0x01
     - ``STATUS``
     - RO
     - 0
     - bit 0 ready, bit 1 BIST done, bit 2 BIST fail
   * - 0x02
     - ``CHANNEL_ENABLE``
     - RW
     - 0x0000FFFF
     - bits 15:0, one per channel
   * - 0x03
     - ``LOCK_STATUS``
     - RO
     - 0
     - bits 15:0, channel locked
   * - 0x04
     - ``BIST_FAIL_FLAGS``
     - RO
     - 0
     - one bit per SRAM, in the order of the table below
   * - 0x05
     - ``HEAP_OCCUPANCY``
     - RO
     - 0
     - bits 10:0, records held in the heap
   * - 0x06
     - ``SCRATCH``
     - RW
     - 0
     - no function
   * - 0x07
     - ``LOCK_LOST``
     - RW1C
     - 0
     - bits 15:0, channel lost lock since the bit was last cleared
       (revision 2 only)
   * - 0x10
     - ``SEGMENTS_OUT``
     - RO
     - 0
     - segment records released to the output FIFO
   * - 0x11
     - ``TRIGGERS_IN``
     - RO
     - 0
     - trigger records read from the input FIFO
   * - 0x12
     - ``DROP_UNLOCKED``
     - RO
     - 0
     - triggers of a channel that was disabled or not locked
   * - 0x13
     - ``DROP_LATE``
     - RO
     - 0
     - triggers older than the lateness bound, and triggers before the
       latest marker of a channel that locked without a late interval
       (Specification, Markers and lock)
   * - 0x14
     - ``DROP_FLUSH``
     - RO
     - 0
     - waiting triggers flushed at a loss of lock
   * - 0x15
     - ``DROP_POOL``
     - RO
     - 0
     - triggers that found the pending pool full
   * - 0x16
     - ``DROP_DEAD_TIME``
     - RO
     - 0
     - triggers within their channel's dead time
   * - 0x17
     - ``DROP_HEAP_FULL``
     - RO
     - 0
     - records refused by a full heap
   * - 0x18
     - ``DROP_BELOW_WATERMARK``
     - RO
     - 0
     - records below the watermark when they reached the heap
   * - 0x19
     - ``LOCK_LOSSES``
     - RO
     - 0
     - losses of lock, of any cause, counted per channel event
   * - 0x1A
     - ``MASTER_ERRORS``
     - RO
     - 0
     - master markers out of pulse sequence
   * - 0x1B
     - ``FRAMING_ERRORS``
     - RO
     - 0
     - bits 15:0, link records dropped by framing or of type ``00``
   * - 0x1C
     - ``DROP_OVERFLOW``
     - RO
     - 0
     - bits 15:0, input records dropped at a full input FIFO
   * - 0x20 + c
     - ``DEAD_TIME`` c (c = 0 to 15)
     - RW
     - 0
     - bits 23:0, dead time of channel c in master ticks

The two link counters are kept in the link clock domain and reach the
register file through synchronizers, so a read returns a value at most four
core cycles old.

Two revisions of the chip exist. They differ in the register map and in the
length of one scan chain (integration notes, section Scan test).

.. list-table::
   :header-rows: 1

   * - revision
     - ``ID``
     - register map
   * - 1
     - 0x4D540001
     - as above without ``LOCK_LOST``, so 0x07 answers status ``11``
   * - 2
     - 0x4D540002
     - as above

On revision 2, bit c of ``LOCK_LOST`` is set at every loss of lock of
channel c, for exactly the causes that ``LOCK_LOSSES`` counts (specification,
section Markers and lock). Firmware that polls ``LOCK_STATUS`` therefore also
sees a channel that lost lock and locked again between two polls. A write
clears each bit written as 1 and leaves each bit written as 0. It is answered
with status ``01`` like a write to any writable register. Core reset clears
every bit. Unlike a write to any other register, a repeated clear is not
harmless. A clear whose answer was lost must not be sent again, since it
would also clear a loss that came after the first one. Firmware reads
``LOCK_LOST`` again and clears only the bits that it read.

.. list-table:: BIST fail flag order (``HEAP_FLOP_LEVELS`` = 4)
   :header-rows: 1

   * - bit
     - SRAM
   * - 0, 1
     - marker table A, B (512x64)
   * - 2
     - master times (256x64)
   * - 3, 4
     - pending A, B (512x64)
   * - 5, 6, 7
     - heap levels 4, 5, 6 (64x64)
   * - 8, 9
     - heap levels 7, 8 (256x64)
   * - 10
     - heap level 9 (512x64)

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two segment records with equal master times
     - they leave in either order
   * - a register read in the cycle that its counter increments
     - either value is returned
   * - a write of 1 to bit c of ``LOCK_LOST`` in the core cycle of a loss of
       lock of channel c (revision 2), the loss's cycle being the one at
       whose end the bit is set, two core cycles before ``LOCK_LOSSES``
       counts it
     - the bit stays set, so the loss is not missed
   * - a read of ``LOCK_LOST`` in the core cycle that a bit is set
       (revision 2)
     - either value of that bit is returned
   * - a write of ``CHANNEL_ENABLE`` while records of that channel are in
       the core
     - a record decoded in or before the write's core cycle sees the old
       value, a later one the new; where the write falls in the record stream
       is free
   * - a write of ``DEAD_TIME`` while triggers of that channel wait in the
       pool or are in flight
     - the value is read at the dead-time check, so a trigger that reaches
       the check after the write's core cycle sees the new value; which of
       the waiting triggers that is depends on the drain and is free
   * - an insert and a release at the heap root in the same slot
     - one replace operation, both take effect
   * - a trigger with the same local timestamp as a marker of its channel,
       sent ahead of the marker
     - it is placed in the interval before the marker, with the master time
       that interval's slope gives
   * - a ring frame for this chip during a core reset
     - refused with status ``10``
   * - input link records while ``bist_en`` is high or the core is not ready
     - discarded without a count
