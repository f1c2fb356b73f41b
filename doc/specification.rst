minorca-tis specification
=========================

minorca-tis is a 16-channel cross-trigger time-interval stitcher for a
modular oscilloscope frame of four four-channel digitizer boards. Each
channel timestamps its triggers, and a shared 100 kHz marker, in its own
sample clock. The frame master timestamps the same markers. The chip maps
every trigger onto the master timebase by interpolating between the two
markers that bracket it, applies each channel's dead time, and merges all
channels into one stream of segment records in master-time order. It is one
flat IHP SG13G2 chip with a 68-pad ring, 11 SRAMs and about 94,000 standard
cells, clocked at 118 MHz.

Pins, records, the register ring and the register map are in the interface
chapter. This chapter gives the behaviour behind them.

Revision 2 adds one register to revision 1, ``LOCK_LOST``, which holds a flag
for each channel that lost lock since firmware last cleared it, and reads a
new ``ID``. It is made by ECO on revision 1's routed layout (ECO chapter).
Everything else in this chapter holds for both revisions.

Clock domains
-------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - logic
   * - ``core_clk``
     - 118 MHz (8.474 ns)
     - record decoding, marker lock, slope dividers, interpolation, dead
       time, pending pool, merge heap, register file, memory BIST, and the
       core sides of both link FIFOs and of the ring handshake
   * - ``link_clk``
     - 100 MHz
     - input beat assembly, output serializer, the link sides of both FIFOs
   * - ``ring_clk``
     - 10 MHz
     - register ring, ``bist_done`` and ``bist_fail``

The three clocks are mutually asynchronous. Data crosses between them only
through the two 16-entry FIFOs (Gray-coded pointers through two-stage
synchronizers) and through toggle handshakes whose data is held stable while
the request is open.

Normal operation
----------------

Records arrive on the input link, are framed in the link domain and written
to the 16-entry input FIFO. The core reads at most one record a cycle.

A master marker stores its master timestamp as master marker index ``m``. A
channel marker is paired with a master marker by its pulse number and becomes
marker ``k`` of its channel, with local count ``L[k]`` and master time
``M[k]``. When both markers that bound interval ``k`` (markers ``k`` and
``k+1``) are known, the channel's divider computes the interval's slope.

A trigger with local timestamp ``t`` of a locked channel belongs to the
interval ``k`` with ``L[k] <= t < L[k+1]``. Its master time is

``master = M[k] + floor(d * s / 2^22)`` (modulo 2\ :sup:`40`), with
``d = t - L[k]`` and ``s = floor((M[k+1] - M[k]) * 2^22 / (L[k+1] - L[k]))``.

The slope ``s`` is an unsigned 24-bit fraction with 22 fraction bits. A
trigger whose interval is still open waits in the pending pool until its
closing marker has arrived and the slope is stored. Accepted records enter
the merge heap, which releases them in master-time order once no record that
is still to come can be earlier.

Modular time
~~~~~~~~~~~~

Every comparison of two timestamps, master times or marker indices uses the
sign of their difference in the field's width: ``a`` is before ``b`` when bit
39 of ``(a - b) mod 2^40`` is set. Every live value lies within
2\ :sup:`39` ticks of the watermark, apart from the master times that arrive
in a pause step (Pause of the markers), so the rule holds across the wrap of
the counters, which happens every 18.3 minutes at 1 GS/s. The dead-time
check is the one comparison with a stored value that can grow old, and it is
guarded by a flag (see Dead time).

Input framing
-------------

``link_rx`` assembles beats into records. It is in one of two states.

* Out of step: beats are discarded without a count. It enters this state at
  link reset, while the core is in reset or not ready, while ``bist_en`` is
  high, and after a framing error. It leaves it after a cycle in which
  ``link_in_valid`` is low, sampled at or after the third rising ``link_clk``
  edge after ``link_rst_n`` rises and at or after the third after ``STATUS``
  bit 0 is set.
* In step: three consecutive valid beats form a record. A cycle with valid
  low after one or two beats of a record drops the partial record and counts
  one framing error. The gap itself puts the receiver in step again. A 25th
  consecutive valid beat (a ninth record without a gap) counts one framing
  error and puts the receiver out of step.

A complete record of type ``00`` counts one framing error and is dropped,
and the receiver stays in step. A
trigger finding 14 or more entries in the input FIFO, as seen from the link
side, is dropped and counted in ``DROP_OVERFLOW``, so the last two entries
are kept for markers. A marker finding the FIFO full is dropped and counted
in the same counter. The input FIFO is never stalled on a trigger, so this
can happen only when the core has stopped reading.

Markers and lock
----------------

Master markers
~~~~~~~~~~~~~~

The first master marker after the core becomes ready gets the index equal to
its pulse number. Each further master marker is expected to carry the next
pulse number modulo 4 and gets the next index. A master marker with any
other pulse number counts one ``MASTER_ERRORS``, takes the index that its
pulse number gives ahead of the last one (one to four steps), and every
locked channel loses lock. The master times of the latest 256 indices are
kept.

Pairing channel markers
~~~~~~~~~~~~~~~~~~~~~~~

Let ``Km`` be the latest master index. A channel marker with pulse ``p`` is
marker ``k`` of its channel, where ``k`` is the one of ``Km`` and ``Km + 1``
with ``k mod 4 = p``. A channel marker may therefore arrive up to one marker
interval before or after the master marker of the same pulse, and no later.
A channel marker that arrives before any master marker is ignored. A channel
marker whose pulse number matches neither ``Km`` nor ``Km + 1`` cannot be
paired: a locked channel loses lock, and an acquiring channel starts again.
A channel marker that arrives ahead of its master marker closes the channel's
open interval at once (the open list joins the closed list), and the master
marker then decides whether the interval is valid. If it is not, the
triggers of that interval are counted in ``DROP_FLUSH`` as they drain.

Lock
~~~~

A channel is locked when it holds a valid closed interval and has had no
loss of lock since. Let ``K`` be the index of the channel's latest marker.

An interval ``k`` is valid when ``L[k+1] - L[k]`` and ``M[k+1] - M[k]`` both
lie in [256, 2\ :sup:`24`), ``M[k+1] - M[k] < 4 (L[k+1] - L[k])``, and, for
a locked channel, the local length differs from that of the interval before
by at most 1/16 of it (integer division).

* Acquisition starts at core reset release, on enable (its
  ``CHANNEL_ENABLE`` bit going from 0 to 1), and at each loss of lock. The
  first marker ``k0`` received starts it. Marker ``k0 + 1`` closes interval
  ``k0``. During acquisition a channel marker other than the first marker
  ``k0 + 1``, a repeated ``k0 + 1`` included, starts the acquisition again as
  its marker ``k0``. The channel locks when interval ``k0`` is valid, at the
  decode of whichever of channel marker ``k0 + 1`` and master marker
  ``k0 + 1`` comes later. If ``M[k0]`` is then before the watermark, the
  channel locks without a late interval. Until its next marker, a trigger
  before ``L[K]`` is then dropped and counted in ``DROP_LATE``, and its bound
  takes ``M[K]`` in place of ``M[K-1]`` (Merge heap and release). If the
  interval fails, marker ``k0 + 1`` starts the acquisition again.
* A locked channel loses lock when its next marker is not ``K + 1``, when the
  interval that the marker closes is not valid, when master marker ``K + 2``
  arrives before the channel's marker ``K + 1``, on a master marker error, or
  when it is disabled. Each loss counts one ``LOCK_LOSSES`` and, on revision
  2, sets the channel's bit of ``LOCK_LOST``. A marker that ends the lock
  starts a new acquisition. When master marker ``K`` fails an interval that
  channel marker ``K`` closed ahead of it, channel marker ``K`` starts the new
  acquisition as its marker ``k0``.

A master marker out of sequence ends the lock of every locked channel and
restarts every acquisition. At a loss of lock, every trigger of the channel
whose interval does not yet have both its closing channel marker and its
closing master marker is dropped and counted in ``DROP_FLUSH``. Triggers of
intervals with both closing markers keep their master times, go on to the
heap, and hold the watermark until they reach it. Triggers that
arrive while the channel is not locked, or is disabled, are dropped and
counted in ``DROP_UNLOCKED``.

Pause of the markers
~~~~~~~~~~~~~~~~~~~~

A master marker whose master length is 2\ :sup:`38` ticks or more opens a
pause step. The master length is the marker's time less that of the master
marker before it, modulo 2\ :sup:`40`, whether or not the marker is in
sequence. A valid interval is shorter than 2\ :sup:`24` ticks, so with a
conforming sender only a pause of the markers gives such a length. A stop of
``core_clk`` for that long acts as a pause, because the markers sent
meanwhile are lost in the input FIFO.

At the decode of that marker every locked channel loses lock as at a master
marker error, and its waiting triggers are flushed as at any loss. The
marker counts in ``MASTER_ERRORS`` only when it is also out of sequence.
While the step is open no channel locks: a lock check fails, and the
acquisition starts again as after a failed interval. The heap drains in the
meantime (Merge heap and release). The step closes once the heap is empty
and no trigger waits in the pool or is on its way to the heap. Every
dead-time flag is then cleared, and channels may lock again. A further pause
marker while the step is open keeps it open.

A channel locks again at the second pulse after the pause when the step has
closed before that pulse's lock check. A full heap takes up to 4,092 core
cycles (35 us) to drain, so the lock may come one to three pulses later.

A pause that lasts a whole multiple of 2\ :sup:`40` ticks, give or take an
interval, leaves a master length below 2\ :sup:`38` and is not detected.
The markers must not pause for that long.

Triggers
--------

The triggers of one channel arrive in local-time order among themselves. A
trigger may arrive after later markers of its channel, within the lateness
bound below. A trigger of a locked channel with latest marker ``K`` is judged at decode:

.. list-table::
   :header-rows: 1

   * - condition
     - interval
     - outcome
   * - ``t`` is not before ``L[K]``
     - ``K`` (open)
     - waits in the pool for marker ``K + 1``
   * - ``t`` is before ``L[K]`` and not before ``L[K-1]``
     - ``K - 1`` (closed)
     - accepted as a late trigger (the lateness bound)
   * - ``t`` is before ``L[K-1]``
     - older
     - dropped, ``DROP_LATE``

A trigger that must wait finds no free pool entry when 1,024 triggers are
waiting, and is then dropped and counted in ``DROP_POOL``.

Order within a channel
~~~~~~~~~~~~~~~~~~~~~~

Each channel keeps two lists in the pool: the open list of interval ``K`` and
the closed list of intervals whose slope is known or being computed. When a
marker closes interval ``K``, the open list is appended to the closed list.
A late trigger is appended to the closed list while that list is not empty
or the slope of its interval is not yet stored, and takes the direct path
only otherwise. The closed list drains in order. Of the channels whose
closed lists hold triggers with a stored slope, the pool serves the one with
the earliest bound ``W[c]`` (Merge heap and release), one trigger a slot, so
records reach the heap in nearly master-time order. A channel with two
records already on the way to the heap goes after the others, and of two
equal bounds the one with no record on the way goes first. The choice is
made a few cycles ahead and changes only which channel is served. The
triggers of one channel therefore reach dead-time accounting in the order in
which they arrived, which is local-time order for a conforming sender.

Dead time
~~~~~~~~~

Each channel has a dead time ``DT`` in master ticks (``DEAD_TIME`` registers).
A trigger with master time ``m`` is dropped and counted in ``DROP_DEAD_TIME``
when the channel's dead-time flag is set and ``m - last < DT``, where
``last`` is the master time of the channel's last accepted trigger.
Otherwise it is accepted, ``last`` becomes ``m`` and the flag is set. The
flag is cleared when the watermark is not before ``last + DT``, and every
flag is cleared when a pause step closes. The result
is that of the exact difference: a trigger is dropped when
``0 <= m - last < DT``, however long the channel was quiet. A dead time of 0
drops nothing.

Merge heap and release
----------------------

The merge heap holds up to 1,023 records in ten levels. It takes one
operation at the root every four core cycles: insert, release (delete-min),
or replace (release and insert together).

The watermark ``W`` is a lower bound on the master time of every record that
is not yet in the heap. The records of one channel reach the heap in
master-time order, so each channel ``c`` has the bound

``W[c] = max(last[c], M[k])``,

where ``last[c]`` is the master time of the channel's last record taken by the
heap, and ``k`` is the interval of the channel's oldest trigger still waiting
in its closed list or in flight. When none is, ``k`` is ``K`` for the
channel's latest marker ``K`` if the channel is locked, its open list holds a
trigger and master marker ``K`` has arrived, because every later trigger of
the channel follows that one in local time, and ``K - 1`` otherwise. ``W`` is
the least of ``W[c]`` over the channels that are enabled and locked, or that
still have triggers waiting in a closed list or in flight. A channel that
locked without a late interval (Lock) takes ``K`` in place of ``K - 1`` until
its next marker, and its triggers before ``L[K]``, which are dropped, do not
count as waiting.
It never moves back, except at the end of a pause step. While no channel
counts, nothing waits anywhere, and ``W`` follows ``M[Km-1]`` so that it
stays within the comparison window of the channels that lock again. After
core reset nothing is released until
the first channel locks. Because
``last[c]`` rises with every record that the heap takes, and the pool serves
the channel with the earliest bound, ``W`` rises record by record while the
pool drains, and a replace finds a releasable root in nearly every slot.

A change of one channel's bound, or of ``M[Km-1]`` while no channel counts,
reaches the watermark that a lock check compares with within 50 core cycles.
The change is counted from the cycle in which the decode takes the record
that makes it, or in which the heap takes a record. A lock check sees the
change when its marker leaves the input FIFO 50 or more core cycles after
it, and also 50 or more core cycles after the decode of the last other
marker that can lock a channel (a channel marker of an acquiring channel, or
a master marker that a waiting check needs). A check made sooner may or may
not see it, and whether the channel keeps its late interval is then free.
One case takes longer: once a channel's marker has closed an interval while
triggers of an earlier interval still wait, its bound rises only with the
records that the heap takes until none of those triggers waits.

The root is releasable when its master time is before ``W`` and the output
FIFO has room. In each slot:

* a ready insert and a releasable root give a replace, unless the heap
  holds fewer than 64 records, in which case the insert goes alone,
* a ready insert and a root that is not releasable give an insert alone,
  whatever the occupancy, unless the heap is full, in which case the insert
  is dropped and counted in ``DROP_HEAP_FULL``,
* no insert and a releasable root give a release.

An insert is never held back to pair with a later release, because a waiting
insert can itself hold the watermark below the root. The 64 records kept in
hand serve the start of each marker interval. There ``W`` stays at
``M[K-1]`` until every counted channel has had a record of the new interval
taken, and each of those inserts finds a releasable record to pair with, so
no slot is lost. A release is held back only while an insert takes its slot,
so once the inserts stop the heap empties. A record whose master
time is before ``W`` when it reaches the heap is dropped and counted in
``DROP_BELOW_WATERMARK``. With conforming input this cannot happen. Records
with equal master times leave in either order.

Released records go to the 16-entry output FIFO and are sent on the output
link in release order. ``SEGMENTS_OUT`` counts releases.

In a pause step (Markers and lock) the master times that follow the pause
can read as before ``W``. No interval over the pause is valid, so every
record still in the heap, or still to come from before the pause, is earlier
than the last master time before the pause marker. Once no channel counts,
``W`` takes that master time in place of ``M[Km-1]`` when it is after ``W``,
and the heap releases the records in order, one every four core cycles. When
the step closes, with the heap empty, ``W`` takes the latest master time
whatever its 40-bit order.

Counting
~~~~~~~~

Once every accepted record has left the heap,

``TRIGGERS_IN = SEGMENTS_OUT + DROP_UNLOCKED + DROP_LATE + DROP_FLUSH +
DROP_POOL + DROP_DEAD_TIME + DROP_HEAP_FULL + DROP_BELOW_WATERMARK``,

and every trigger sent on the input link is counted once in ``TRIGGERS_IN``,
``DROP_OVERFLOW`` or ``FRAMING_ERRORS``, or was discarded out of step.

Rate and latency
----------------

The heap sustains one replace every four core cycles, 29.5 M segments/s,
which the testbench measures as ``core_cycles_per_segment`` (at most 4.0). The
input link carries at most 32 M records/s and the output link 32 M/s.

A trigger whose interval slope is already stored, arriving with no other
traffic in the core, is presented to the heap 10 cycles after it leaves the
input FIFO and taken at the heap's next root slot, at most three cycles
later, so it enters the heap within 13 core cycles. Each channel's ``L[K]``
and ``L[K-1]`` are held in flops, so the bracketing marker is known at decode
and is never mispredicted. The marker table and the master-time table are
read in the same cycle, and the check at cycle 4 confirms the word read and
gives ``t - L[k]`` from the same subtraction.

Resets
------

Each reset pin is asserted asynchronously and released through a two-stage
synchronizer in its own domain. A domain that keeps running synchronizes the
assertion of a foreign reset too: it first blocks its side of the crossing
(a FIFO reads as empty on its read side and full on its write side, a
handshake as idle), then clears that side, and unblocks once the foreign
reset has been released and synchronized. No port accepts a transfer while
the logic behind it is in reset. The core side of the ring handshake is the
exception: the ring reset clears it asynchronously as well, and it is released
through a ``core_clk`` synchronizer, so it is cleared even while ``core_clk``
is stopped.

.. list-table::
   :header-rows: 1
   :widths: 12 32 22 12 22

   * - reset
     - alone, it clears
     - with ``core_clk`` stopped, it clears
     - minimum low time
     - ready after release
   * - ``core_rst_n``
     - all core logic, registers and counters (but the two link counters),
       lock state, pool and heap, the core sides of both FIFOs and of the
       ring handshake. Records in both FIFOs are lost. The input link
       discards beats, the output link finishes the record it is sending,
       may start one more within three ``link_clk`` cycles of the assertion,
       and then idles. Ring frames for the chip are refused.
     - the same, at the assertion. The pool and heap are initialized, and
       the ready count starts, once the clock runs again.
     - 500 ns
     - ``STATUS`` ready after 520 core cycles (reset synchronizer and the
       512-cycle initialization)
   * - ``link_rst_n``
     - ``link_rx``, ``link_tx``, the two link counters and both FIFOs.
       Records in the FIFOs are lost without a count. The heap holds its
       records while the output FIFO is blocked.
     - the link domain and the link sides of both FIFOs. The core sides see
       the reset only while ``core_clk`` runs, so a link reset that begins
       and ends during a stop must be joined by a core reset.
     - 500 ns
     - the input link accepts records after a gap (see Input framing)
   * - ``ring_rst_n``
     - ``reg_ring``, both sides of the ring handshake, ``bist_done`` and
       ``bist_fail``. A frame in progress is lost.
     - the same. No request from before the reset is carried out when the
       clock runs again.
     - 500 ns
     - frames whose start bit is sampled at or after the third rising
       ``ring_clk`` edge after release

While ``link_rst_n`` blocks the output, the heap keeps its records. A link
reset held alone for longer than 2\ :sup:`38` master ticks (4.5 minutes at
1 GS/s) can leave them outside the comparison window, so such a reset must be
joined by a core reset.

The minimum of 500 ns covers five ``ring_clk`` cycles, the slowest clock
that any handshake crosses, so every synchronizer of every running domain has
cleared. Resets may be asserted together or in any order. A core or ring
reset in the middle of a ring request leaves both sides of the handshake
idle, and the request is not carried out after the reset, whether or not
``core_clk`` runs.

``core_clk`` may stop and start again while the chip runs, without a reset.
While it is stopped, frames for the chip are refused with status ``10``,
frames for other chips pass as usual, and the input FIFO fills and drops
records as Input framing gives. A refused frame changes nothing in the core,
except when the clock stops just as the core makes the frame's access, in the
window that the interface chapter gives (Interface, Register ring). When the
clock runs again, the core goes on from where it stopped, and frames for the
chip are served again.

Initialization
~~~~~~~~~~~~~~

After every core reset release, and at the end of memory BIST, the heap
levels and the pending pool are written in parallel with empty words, the
heap's vacancy counts and the pool's free list. This takes 512 core cycles.
The input link is not accepted until it ends (``STATUS`` bit 0).

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - mode
     - pins
     - SRAMs
     - clock gates and reset synchronizers
     - links
   * - ``func``
     - ``test_mode``, ``scan_en``, ``bist_en`` low
     - functional ports
     - gates follow their enables, resets synchronized
     - as specified
   * - ``shift``
     - ``test_mode`` and ``scan_en`` high, every clock at 25 MHz
     - disabled (``A_MEN`` low)
     - gates held open by their test enable, resets taken straight from the
       pins
     - ``link_in_data[7:0]`` are scan inputs, ``link_out_data[7:0]`` scan
       outputs
   * - ``capture``
     - ``test_mode`` high, ``scan_en`` low
     - functional ports
     - gates follow their enables, resets taken straight from the pins
     - functional, so the link paths are timed at speed
   * - ``mbist``
     - ``bist_en`` high at core reset release
     - BIST ports, all 11 at once
     - as in func
     - input ignored, output idle

The shift enable is ``test_mode`` and ``scan_en`` together. It selects the
scan input of every scan flop, is the test enable of every clock gate,
switches ``link_out_data[7:0]`` to the chain outputs and disables the SRAMs.
``test_mode`` alone only takes each reset synchronizer out through its bypass,
so in capture the clock gates follow their own enables and the SRAMs are
reached through their functional ports.

Scan has eight chains, each in one clock domain, so no lockup latch is
needed. Chains 0 to 5 are clocked by ``core_clk`` and split its flops
evenly (2,910 or 2,911 each, and 16 more on the chain that revision 2's
flags join), chain 6 holds the ``link_clk`` flops (1,053) and chain 7 the
``ring_clk`` flops (165). No chain
ends on a synchronizer's first stage.

Scan timing
~~~~~~~~~~~

The tester runs scan with a cycle of 40 ns (25 MHz). Before the first shift
cycle it sets ``test_mode`` high and the three reset pins high (inactive), and
it keeps them so through shift and capture, with ``bist_en`` low. In shift
``scan_en`` is high, and ``core_clk``, ``link_clk`` and ``ring_clk`` each
pulse once in every tester cycle. Times are given from the rising clock edge
of the tester cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event
     - timing
   * - ``link_in_data[7:0]`` and ``scan_en`` change
     - 0 to 18 ns after the edge (45% of the cycle)
   * - ``link_out_data[7:0]`` strobed
     - from 20 ns after the edge (50% of the cycle) until the next edge
   * - ``scan_en`` falls before a capture, rises after it
     - as any input, 0 to 18 ns after an edge. No scan output is strobed in
       that tester cycle, and the first unload strobe comes in the next one
   * - capture pulse
     - one pulse on one clock, the other two held still, with ``scan_en``
       low for at least one full tester cycle before it. It comes at least
       40 ns after the last shift edge
   * - first shift edge after a capture
     - at least 40 ns after the capture pulse

Every path from ``scan_en`` to the scan flops' enables, the clock gates' test
enables and the SRAM enables must settle before the edge that follows a move
of ``scan_en``, and must not arrive within the hold time of the edge before
it, as the paths from the other inputs do. The path through the scan output
muxes to ``link_out_data[7:0]`` has two tester cycles, because nothing is
strobed in the cycle in which ``scan_en`` changes.

Memory BIST
~~~~~~~~~~~

With ``bist_en`` high when the core reset is released, the BIST engine runs
March C- on all 11 SRAMs at once through their BIST ports at the core clock:
w0 up; r0, w1 up; r1, w0 up; r0, w1 down; r1, w0 down; r0. Addresses run
from 0 to 511, and a smaller SRAM skips the addresses beyond its depth. A run
takes about 5,200 core cycles. The engine then sets ``STATUS`` bits 1 and 2
and the per-SRAM ``BIST_FAIL_FLAGS``, and starts the initialization.
``bist_done`` rises in the ring domain when the synchronized done flag rises,
and ``bist_fail`` is sampled at that moment. Both stay until the next core or
ring reset, and after a ring reset alone they are sampled again. Raising
``bist_en`` without a core reset starts no BIST, and the input link is
ignored while it is high. The input link is accepted only once ``bist_en``
is low again.

Units and memories
------------------

.. list-table::
   :header-rows: 1

   * - unit
     - domain
     - job
     - memories
   * - ``link_rx``
     - link
     - framing, write side of the input FIFO
     - flops
   * - ``record_decode``
     - core
     - record types, master index, channel pairing and lock
     - flops
   * - ``marker_lock``
     - core
     - marker history, bracketing-marker prediction and check
     - marker tables A and B (2 x 512x64), master times (256x64)
   * - ``slope_div``
     - core
     - one serial divider a channel, about 34 cycles
     - flops
   * - ``trigger_wait``
     - core
     - pending pool of 1,024 entries as per-channel open and closed lists
     - pending A and B (2 x 512x64)
   * - ``interp``
     - core
     - master time from the slope, one trigger a cycle
     - flops
   * - ``dead_time``
     - core
     - per-channel dead time
     - flops
   * - ``watermark``
     - core
     - per-channel bounds and their least
     - flops
   * - ``merge_heap``
     - core
     - ten-level pipelined min-heap and release
     - levels 4 to 9 (3 x 64x64, 2 x 256x64, 512x64)
   * - ``link_tx``
     - link
     - read side of the output FIFO, serializer, forwarded clock
     - flops
   * - ``reg_ring``, ``reg_file``
     - ring, core
     - serial register access, 32-bit registers
     - flops
   * - ``mbist``
     - core
     - March C- on all SRAMs
     - flops

A marker table word is {slope 24 bits, local marker count 40 bits}, 64 words
a channel, channels 0 to 7 in table A and 8 to 15 in table B. A master-time
word holds a 40-bit master timestamp and its index. A pending word holds the
local timestamp, the marker index, flags and the 10-bit next pointer. A heap
word holds the master time, channel, a valid flag and the vacancy count of
the subtree below it. The implementation chapters of the units (doc/units)
give the schedules and word formats in full.

``HEAP_FLOP_LEVELS`` sets how many heap levels are held in flops: 4 as
planned, 3 to 5 accepted. At 5 the SRAM count is 10, and at 3 it is 12
(level 3 moves to a 64x64).

RTL freeze and outline
----------------------

The RTL was frozen at 3918cb9. From then on an RTL change needs a reason
from a report, a review or a failing test. One change followed, at 9b24fe7:
the clock gates take their test enable from the shift enable instead of
``test_mode``, so that capture runs the gates' own enables (design review,
R22). It adds no logic to the RTL and leaves every mode but capture as it
was. Six defects found by simulation at the pins were mended after release
1.2 (9a2da1c to 7ecf425): the register ring's timed-out requests, a queue
for one interval in front of each slope divider, the pending pool's drain
pick for one channel, the resolved index of a relocked channel, the lock rule
below the watermark and the watermark across a long pause of the markers.
A design review of those mends led to two more (82a6adf and 4f352b2): the
pause step of the markers, and the register ring's served answer and its
handshake reset (design review, R42 to R47). The divider queues add about 2,340 flops, so the core holds more cells than
at the freeze in the same outline. The outline follows from the areas measured on the routed chip of the
frozen RTL and from the utilization of 53%, taken as (standard-cell area
without fill, decap and taps + SRAM area) / (core area - reserve).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells, routed, without fill
     - 1,916,627 um\ :sup:`2` (94,090 cells after synthesis)
   * - SRAMs (11)
     - 1,181,521 um\ :sup:`2`
   * - analog reserve
     - 90,000 um\ :sup:`2` (300 um square at the core's south-east corner)
   * - core at 53%
     - 5,935,562 um\ :sup:`2`, 2,436.3 um a side, rounded up to 2,449.44
       um (a whole number of sites and rows)
   * - die
     - 3,130.08 um square (the core and 340.32 um a side for seal ring,
       bond pads, pad cells and core ring)
   * - routed on the frozen core, at the freeze (d4bbb2c)
     - 1,897,837 um\ :sup:`2` of standard cells, 111,862 placed cells,
       utilization 52.1%
   * - routed on the frozen core, release 1.0 (9a702dc)
     - 1,918,481 um\ :sup:`2` of standard cells, 112,397 placed cells,
       utilization 52.46% (94,803 cells after synthesis)
   * - routed on the frozen core with the mends (5c81372)
     - 2,141,734 um\ :sup:`2` of standard cells, 122,434 placed cells,
       utilization 56.2% (98,254 cells after synthesis as sign-off counts
       them)

The planned size is 94,000 cells, the frozen RTL's synthesis at
``HEAP_FLOP_LEVELS`` = 4, and the outline is kept as a die area of
9,797,401 um\ :sup:`2`. Both are locked with the other limits. The first
estimate was 32,000 cells. The excess is per-channel state of the trigger
path that the estimate left out and the heap's parallel compares, as the cell-count
record breaks down by unit.

The compact derivative (``minorca_compact``) is the same RTL, netlist,
SRAMs, pad order, clocks and modes in a die of at most 8,330,000
um\ :sup:`2`, its own locked limit in place of the outline's. Its core is
2,205.12 um and its die 2,885.76 um square (8,327,611 um\ :sup:`2`), and
its floorplan is derived in the floorplan chapter (Compact derivative).

.. list-table::
   :header-rows: 1

   * - quantity
     - compact derivative
   * - core less reserve
     - 4,772,554 um\ :sup:`2`
   * - routed, release 1.1
     - 1,921,141 um\ :sup:`2` of standard cells, 112,163 placed cells,
       utilization 65.05% (94,772 cells after synthesis as sign-off counts
       them)
   * - routed with the mends (fcdaa8c)
     - 2,144,545 um\ :sup:`2` of standard cells, 121,733 placed cells,
       utilization 69.7% (98,254 cells after synthesis as sign-off counts
       them)

The level is flat, so the chip is timed, powered and checked in one
database, and flat timing across a hierarchy does not arise.
