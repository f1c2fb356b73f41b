Verification
============

The chip is verified by one self-checking testbench, ``minorca_tb``, which
drives and observes ``minorca_chip`` through its 48 signal pins only. It
holds the design once, as ``dut``, reads no files, overrides no parameters
and looks at no internal signal. Every run ends with ``BENCH PASS`` as its
last line when all checks passed, or with ``BENCH FAIL`` and the first
error otherwise. The same sources run in Verilator (``--binary --timing``)
and in the four-state simulator.

The testbench was written from the specification and the interface chapter
alone, by an engineer who did not write the RTL. Where the two chapters
leave a choice open, the bench accepts every outcome they allow (see
`Readings of the specification`_).

Testbench
---------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/minorca_tb.sv``
     - top module: clocks, resets, input link sender, output link and ring
       monitors, ring master, counter checks and the runs
   * - ``tb/minorca_tb_pkg.sv``
     - record encoding, a seeded random source, the marker timebase of the
       frame and its channels, and the output scoreboard
   * - ``model/minorca_model.sv``
     - reference model (package ``minorca_model_pkg``)
   * - ``tb/minorca_model_tb.sv``
     - self-test of the reference model with hand-computed cases
   * - ``tb/kit_cells.sv``
     - behavioural pads and the kit cells that the RTL instantiates, for
       simulations outside sign-off only

The clocks run at their real periods (``core_clk`` 8.474 ns, or the
period given by ``+period_ns``, ``link_clk`` 10 ns, ``ring_clk`` 100 ns)
with phases drawn from the seed. The records come from an xorshift
generator seeded by ``+seed``, and the data of idle link cycles from a
second one, so a seed gives the same records in every simulator whatever
the design's timing.

Input link
~~~~~~~~~~

The sender launches beats 2 ns after the rising ``link_clk`` edge and
leaves ``link_in_valid`` low after every eighth record. A copy of the
receiver's framing rules from the specification (Input framing) runs on
the sampled beats. It decides which records the core must see, counts the
expected ``FRAMING_ERRORS``, and holds the receiver out of step while a
reset, the initialization or ``bist_en`` forbids it. Records reach the
reference model in link order, 100 ns after their last beat, by which time
the core has read them from the input FIFO.

Output link and scoreboard
~~~~~~~~~~~~~~~~~~~~~~~~~~

Beats are taken on the falling edge of ``link_out_clk``, which holds the
value that the next rising edge samples. Each segment record must be the
earliest one that the model still expects for its channel, and must not be
before the previous record of any channel (bit 39 of the 40-bit
difference). The monitor also checks that the output data is 0 while valid
is low, that no ninth record follows without a gap, and that no record is
cut short outside a reset.

Register ring
~~~~~~~~~~~~~

The ring master sends 52-bit frames with hop 0, one bit per ``ring_clk``
cycle, at least 64 cycles apart. The returned start bit must leave
``ring_out`` on the 60th rising edge after the edge that sampled the sent
start bit, with hop, write bit and address unchanged and, for a write, the
data unchanged.

Reference model
---------------

The model takes the records that the core decodes, in order, and register
writes at the point in the record stream where they land. It gives the
segment records (channel and master time) and the counts of
``TRIGGERS_IN``, ``DROP_UNLOCKED``, ``DROP_LATE``, ``DROP_FLUSH``,
``DROP_POOL``, ``DROP_DEAD_TIME``, ``LOCK_LOSSES`` and ``MASTER_ERRORS``,
and the lock state of each channel. It follows the specification's rules
for master marker indices, pairing by pulse number, acquisition and lock,
the trigger table, the open and closed lists and dead time. Master times
are kept unwrapped, each master marker moving the master time on by its
40-bit difference to the one before, so that the dead-time test uses the
exact difference and a pause of 2\ :sup:`39` ticks or more stays a pause.
A master length of 2\ :sup:`38` or more opens a pause step, which the model
closes once every record accepted before it has been seen at the output.
A ``DEAD_TIME`` value applies to every trigger that the model checks after
the write.

The model has no clock. It cannot tell when the heap releases a record or
when the pool drains, so it bounds the watermark from above and below. A
channel's bound can be no higher than the greater of ``M[K-1]`` and the
master time of the channel's last accepted trigger, or ``M[K]`` when its
open list holds a trigger or its lock may have closed the late interval,
because the heap can only have taken records that the model has accepted.
The least of these over the locked, enabled channels bounds ``W`` from
above. The bench tells the model when the core has caught up with every
record so far (see `Readings of the specification`_), and the model then
takes the specification's ``W`` as the lower bound. A channel that relocks
with ``M[k0]`` not before either bound keeps its late interval, and one
with ``M[k0]`` before both locks without it. Between the two the outcome
is open, and a trigger of that channel in its late interval before its next
marker is outside what the model predicts. Where a result would depend on
timing (such a trigger, a pending pool within 400 entries of full, a
trigger that may be lost at a reset and could also be dropped for another
reason), the model reports the stimulus as
outside what it predicts, and the run fails. It does the same for a trigger
that would enter the pool or the heap earlier in local time than the
previous such trigger of its channel, which a conforming sender never
sends. ``DROP_BELOW_WATERMARK`` is expected to be 0, and ``DROP_HEAP_FULL``
to be 0 outside the heap-full case of ``rates``.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - when
   * - channel, master time and per-channel order of every segment record
       against the model
     - every output record
   * - master-time order of the stream (equal times in either order)
     - every output record
   * - output link format: type ``01``, bits 41:40 zero, data 0 while
       valid is low, a gap after eight records, no unknown values after
       reset, no record started while ``core_rst_n`` or ``link_rst_n`` is
       low, ``link_out_clk`` period of 10 ns
     - every output beat
   * - ``ring_out`` at 0 during a ring reset
     - every ``ring_clk`` cycle
   * - every expected segment record sent once the markers have moved the
       watermark past it
     - at each drain
   * - ``TRIGGERS_IN`` equals ``SEGMENTS_OUT`` plus the seven drop counters
     - at each counter check
   * - the counters above, ``LOCK_STATUS``, ``HEAP_OCCUPANCY`` (0 after a
       drain), ``FRAMING_ERRORS`` and ``DROP_OVERFLOW`` against the model
       and the framing copy
     - at each counter check
   * - ``SEGMENTS_OUT`` against the records seen and those that a link
       reset may lose from the output FIFO
     - at each counter check
   * - ring frame latency and unchanged fields
     - every frame
   * - ``core_cycles_per_segment``, at most 4.0
     - ``workload`` and ``saturate``
   * - ``ideal_cycles_per_segment``, printed only
     - ``workload``

A drain sends two further marker clusters, waits until every expected
record has been sent (or the output has been quiet for 20 us where all are
optional), and then reads 15 registers.

Records whose fate the specification leaves open are optional: triggers in
the input FIFO when ``link_rst_n`` falls, every trigger of the saturated
run, records already released when a reset falls, and the records of the
second interval of the heap-full case, of which the drain order decides
which find the heap full. A scoreboard entry for an optional trigger may be
skipped, and ``TRIGGERS_IN`` and ``SEGMENTS_OUT`` are then checked against
the range that the optional records allow, less the expected
``DROP_HEAP_FULL``. A link reset lets up to 17 released records (16 in the
output FIFO and one in the serializer) go missing without error.

Runs
----

Every run starts with all three resets low for 500 ns from time 0,
releases them in a random order and starts the master and local counters
about 20,000 to 300,000 ticks below 2\ :sup:`40`, so that every run
crosses the wrap. Each run sets its own watchdog, and the whole suite
simulates in under 20 s in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 13 45 24 18

   * - run
     - stimulus and what it checks
     - specification
     - design review
   * - ``workload``
     - Storm on all 16 channels for 12 marker intervals of 10 us, with
       unequal random counts per channel and a dead time of 24 ticks on
       channels 0, 5, 10 and 15. Each interval accepts a random 300 to 325
       triggers after the dead-time drops (see `Workload stimulus`_).
       Prints ``FIGURE core_cycles_per_segment``, the least-squares slope
       of core cycles against released segments over the middle 70% of the
       stream, rounded to the method's resolution of 0.001, to which the
       bar applies, and ``FIGURE ideal_cycles_per_segment``, the same slope
       for a chip that loses no slot. Gives the activity for power.
     - Rate and latency; Merge heap and release; Counting
     - R1, R3, R9, R12
   * - ``saturate``
     - Eight intervals of 420 to 480 triggers sent back to back at full link
       load. Every trigger is optional; checks that every trigger sent in
       step is counted once in ``TRIGGERS_IN`` or ``DROP_OVERFLOW``, that no
       marker is lost (no lock loss, all channels locked) and the stream
       order. Prints the same figure. Then, with channel 0 alone enabled,
       bursts of five marker pairs, which close more intervals within one
       division than a divider and its queue hold, stop the core's reads,
       so the input FIFO drops triggers (``DROP_OVERFLOW`` above 0,
       ``TRIGGERS_IN`` plus ``DROP_OVERFLOW`` equal to the triggers sent)
       and never a marker; a core reset clears ``TRIGGERS_IN`` and leaves
       ``DROP_OVERFLOW``, and a link reset clears ``DROP_OVERFLOW``.
     - Input framing; Rate and latency; Resets; Registers
     - R3, R6
   * - ``bist``
     - ``bist_en`` high at core reset release with records on the link;
       ``bist_done`` within 4,700 to 6,300 core cycles, ``bist_fail`` low,
       ``STATUS`` and ``BIST_FAIL_FLAGS``; ``STATUS`` reads 0 while BIST
       runs, since ready follows the initialization after it; a ring reset
       alone clears and
       resamples the pins; traffic holding more than 15 heap records
       afterwards; ``bist_en`` raised without a core reset; a core reset
       clears the result.
     - Memory BIST; Initialization; Modes
     - R8, R12
   * - ``reset_traffic``
     - Each reset alone in mid-traffic: a ring reset that cuts a frame,
       then a frame whose start bit is sampled on the third edge after
       release; a link reset, then records from the first accepted cycle; a
       core reset during a write frame (refused with status ``10``), with
       beats arriving throughout, then a frame in the first ring cycles
       after release and records from the first accepted cycle.
     - Resets; Register ring
     - R8, R16
   * - ``reset_minimum``
     - Resets of exactly 500 ns: the core reset swept over 15 ring cycles of
       a write frame, the ring reset over 10 positions of a read frame, all
       three together, the link reset over 11 link cycles after a trigger
       and over 12 link cycles of a release stream (input and output FIFO
       transfers), and the core reset over 7 link cycles after a trigger.
       After each, the transfer is either whole or absent and the next
       access is served.
     - Resets
     - R7, R8, R16
   * - ``link_framing``
     - A gap on the first, second and third edge after a link reset; a link
       reset released on each beat position in a trigger stream; a gap
       after one and after two beats of a record; a type ``00`` record; a
       ninth record without a gap. ``scan_en`` is held high throughout,
       which ``test_mode`` low makes the chip ignore. Then scan shift (see
       `Scan shift`_), all three resets, and traffic with the counters
       checked.
     - Input framing; Modes
     - R7
   * - ``late``
     - Triggers of eight channels at the lateness bound (``t = L[K-1]``,
       all with master time ``M[K-1]``) sent back to back, after triggers
       one tick before it and older; a trigger with the local time of the
       marker that follows it; a late trigger sent straight after its
       channel's marker while 40 triggers drain from the closed list, with
       a dead time that makes the order visible; late triggers by the
       direct path; every channel's next interval closed while its closed
       list still drains (36 triggers, then 10); late triggers that reach
       a closed list holding one entry and no spare (see `Relink at the
       last entry`_). Each channel's triggers keep their local-time order.
       Last, channels 1 to 6 are disabled for 130 to 230 master intervals
       while channel 0 keeps its lock, which puts 128 to 255 intervals
       (modulo 256) between a channel's last slope and its next. Each is
       then enabled, locks on markers ``k0`` and ``k0 + 1`` and sends at once
       two late triggers of interval ``k0``, which must leave with the slope
       of ``k0``, in order, within 5 us of the link going quiet.
     - Triggers; Order within a channel; Markers and lock; Interface, Where
       requests meet
     - R2, R18
   * - ``lock``
     - Channel markers before the first master marker and on either side of
       their master marker as the link opens; a lost channel marker in a
       storm; a channel disabled and enabled again in a storm; a whole
       marker cluster lost, so that the next master marker is out of
       sequence and every channel relocks; a channel marker that pairs with
       neither ``Km`` nor ``Km + 1`` for a locked channel in mid-interval,
       for the same channel while it acquires, and for a channel just
       enabled again; channel markers ahead of a master marker whose
       interval is out of range, with triggers of the open interval before
       them and late and open triggers between, so that every channel
       loses lock when the master marker arrives and all those triggers are
       flushed. Then, with channels 0 to 2 alone enabled, channel 0 sends
       each marker 0.3 us after the master marker followed by 20 triggers of
       its open interval, and channel 1 must lock at its second marker, sent
       2 us after the master marker (``LOCK_STATUS`` 0x0003). Channel 2 locks
       7 us after the master marker, once a late record of channel 1 has
       surely raised the watermark above its ``M[k0]``. It has no late
       interval, so its late trigger is counted in ``DROP_LATE``, and its
       bound of ``M[K]`` lets channel 1's late record leave before the next
       marker. Channels 9 and 12 then each close two intervals within one
       division and send marker K + 2 ahead of master marker K + 2, and each
       is disabled while that close waits with its divider busy and the next
       interval queued. The trigger of interval K must leave and the one of
       interval K + 1 is counted in ``DROP_FLUSH``. The disable is placed by
       an earlier one of channel 3 against a stream of its open triggers,
       whose split between ``DROP_FLUSH`` and ``DROP_UNLOCKED`` shows where
       a write started at the same ring phase lands among the records.
       Channel 0, the only counted channel, then raises the watermark to
       ``M[K]`` with an open trigger and is disabled with no master marker
       since, so channel 1, locking on markers K - 1 and K, has no late
       interval and its late trigger is counted in ``DROP_LATE``. Every
       marker then pauses for 2\ :sup:`39` + 2\ :sup:`36`
       master ticks, once with records of the last interval in the heap and
       once after master marker K + 2 has ended every lock. Every channel
       must lock again at the second pulse after the pause and release the
       interval it locked on without a further marker. Three more pauses
       each leave one locked channel quiet, so that 100 or 200 records of
       the last interval stay in the heap: the first master marker after the
       pause skips a pulse; the channel markers come 5 us behind their master
       markers; the quiet channel's first marker is lost. Every record from
       before the pause must leave, in order, before the lock check of the
       second pulse, ``HEAP_OCCUPANCY`` must read 0 after the drain, and the
       channels must lock again at that pulse (the quiet one of the last
       case at the third). At the end, while
       every channel acquires again: an interval
       out of range with channel markers ahead of and behind it, missed
       markers, and an interval of 100 local ticks, with ``LOCK_STATUS``
       after each, then relock and a storm with the counters checked.
     - Markers and lock; Merge heap and release
     - R4, R15, R42
   * - ``rates``
     - One channel with 100 triggers in an interval; the sustained rate on
       four channels only; 300 triggers of one channel in each of three
       intervals, so that consecutive replaces run down the same spine;
       channels 0 to 3 sending marker K just before master marker K + 1,
       each followed at once by its marker K + 1, so that each channel
       closes two intervals within one division, ahead of 24 triggers at one
       record every three or five link cycles (and with two such channels),
       with ``DROP_OVERFLOW`` read as 0 after each;
       three times about 1,100 triggers waiting for one closing marker, at
       different link phases (those beyond 1,024 counted in
       ``DROP_POOL``); 1,018 triggers waiting for one closing marker and
       300 of the next interval arriving while they drain, which never
       fills the pool; two heavy intervals that fill the heap past one
       interval (``HEAP_OCCUPANCY`` above 400), a trigger at the lateness
       bound that holds the watermark below the root, and a long run of
       replaces; the heap filled up by 1,100 records while a channel
       without triggers holds the watermark, so that ``HEAP_OCCUPANCY``
       reads 1,023 and 77 records are counted in ``DROP_HEAP_FULL``; then,
       at markers of all four pulse numbers, 48 triggers of the interval
       before the marker and one open trigger on every channel after it,
       after which every record of that interval must leave with no further
       marker (``HEAP_OCCUPANCY`` 0), because each channel is bounded by
       ``M[K]``; one channel closed only after the other channels' 420
       records of the interval are held in the heap (``HEAP_OCCUPANCY``
       420, since its open list holds the watermark at ``M[K]``), so that
       its 80 records enter as replaces that come to rest part of the way
       down. Last, with the other channels disabled, one channel sends 360
       triggers in each of eight intervals at the full input rate, so that
       its closed list holds a backlog throughout. ``core_cycles_per_segment``
       over the middle half of that section's output must be at most 4.0
       (printed, but not as the figure).
     - Input framing; Triggers; Merge heap and release; Counting; Rate and
       latency
     - R1, R3, R5, R14
   * - ``dead_time``
     - Dead times from 0 to 2\ :sup:`24` - 1 on dense traffic; a
       ``DEAD_TIME`` write while ten triggers of its channel wait for their
       closing marker, which are judged with the new value, after twenty
       judged with the old one; a channel quiet for 2\ :sup:`40` + 500
       master ticks, reached by jumps of the master time below 2\ :sup:`38`
       that every channel relocks after; a channel whose last accepted
       trigger comes before a pause of 2\ :sup:`39` + 2\ :sup:`36` ticks,
       and whose next trigger, 2\ :sup:`40` + 500 ticks after it with a dead
       time of 1,000, must be accepted.
     - Dead time; Interface, Where requests meet
     - R9, R17, R43
   * - ``ring``
     - Reset values, read-write bit masks, writes to read-only registers,
       seven unmapped addresses, frames with hop 3 and 255, frames already
       served, counters and ``SCRATCH`` read and written during a storm,
       frames during a core reset. Then ``core_clk`` is stopped at its pin
       twice: for a write of ``SCRATCH``, and for a write of ``SCRATCH``
       followed by a write of 0 to ``CHANNEL_ENABLE`` with hop 1. Each write
       for the chip must come back with status ``10`` and the frame for the
       next chip with hop 0 and status ``00``, and 3 us after the clock runs
       again neither register may have changed. The clock is then stopped
       before a write of ``SCRATCH`` and started again at 62 points from 50
       to 62 ``ring_clk`` cycles after the start bit, one core cycle apart
       from 54.5 to 59: status ``10`` must leave ``SCRATCH`` unchanged and
       ``01`` must mean it was written. It is stopped after each of the nine
       core edges that follow the decision, where a write refused but made
       is allowed only in the two core cycles before the access. Last, for
       both parities of the handshake, the clock is stopped in each cycle of
       a write's handshake, ``ring_rst_n`` is pulsed for 500 ns, and a write
       of 0 to ``CHANNEL_ENABLE`` and a read of ``ID`` are sent before the
       clock runs again: no refused write may be made, and a read may be
       answered ``01`` only with ``ID``.
     - Interface, Register ring and Registers
     - R45, R46, R47
   * - ``lock_lost`` (revision 2 only)
     - ``LOCK_LOST`` against the model for every loss cause that the other
       runs make (an unpairable marker, master marker K+2 first, channel
       marker K+2, a short interval, a master marker out of range, a
       disable, a master error with a channel disabled), clears with bits
       written 0, ring and link resets alone, a core reset in mid-traffic
       with a flag set, the first frame after it, the new ``ID``, and loss
       records swept across a clear's last bit.
     - Interface, Registers and Where requests meet
     - R38
   * - all runs
     - Timestamps cross the 40-bit wrap.
     - Modular time
     - R9

Workload stimulus
~~~~~~~~~~~~~~~~~

The heap takes at most one record every four core cycles, 295 records in
a marker interval of 1,180 core cycles. The triggers of an interval wait
for their closing marker and then drain. An interval that accepts fewer
than 295 triggers therefore empties the backlog before the next marker
arrives, and the output waits for the sender whatever the chip does. The
bench takes each accepted segment as ready 13 core cycles after the record
that closes its interval was sampled, and releases the ready segments one
every four cycles at the earliest. The slope of that schedule over the same
window is ``ideal_cycles_per_segment``, a lower bound for any chip on the
same stimulus.

The storm first drew 266 to 330 triggers an interval, which left some
intervals below 295 after the drops. The ideal figure then lay above 4.0 on
three of five seeds, so the stimulus and not the chip set the measured
figure. The bench now draws the number of accepted triggers (300 to 325)
and draws the counts again with more triggers until the dead-time rule,
applied to the channel's master times in local-time order, leaves at least
that many. The ideal figure is 4.000 on seeds 1 to 5, and what remains above
it is lost by the chip.

.. list-table::
   :header-rows: 1

   * - seed
     - accepted an interval, before
     - ideal, before
     - measured, before
     - accepted an interval, after
     - ideal, after
     - measured, after
   * - 1
     - 263 to 320
     - 4.000
     - 4.010
     - 302 to 328
     - 4.000
     - 4.005
   * - 2
     - 269 to 318
     - 4.046
     - 4.051
     - 300 to 329
     - 4.000
     - 4.004
   * - 3
     - 273 to 320
     - 4.014
     - 4.018
     - 301 to 328
     - 4.000
     - 4.005
   * - 4
     - 283 to 324
     - 4.000
     - 4.001
     - 300 to 325
     - 4.000
     - 4.000
   * - 5
     - 263 to 312
     - 4.163
     - 4.166
     - 303 to 327
     - 4.000
     - 4.004

With the corrected stimulus the run still fails its bar of 4.0 on seeds 1,
2, 3 and 5, which is a miss of the RTL (design review R20).

Design review rows R10, R11 and R13 concern the floorplan, the power grid
and the cell count, and are covered by the flow's checks. Row R19, the
latency bound, is not visible at the pins (see `Not checked`_).

Relink at the last entry
~~~~~~~~~~~~~~~~~~~~~~~~

A late trigger appended to a closed list that has no spare entry makes the
pool rewrite the next pointer of the list's last entry. When the drain has
read that entry in the cycle before the append, the entry leaves while the
rewrite waits, and the list's new head must be the appended trigger. A list
is left without a spare only by a full pool, because an append takes a new
spare whenever a free entry is left.

The section of ``late`` fills the pool with one trigger of each of channels
0 to 14 at 10% of the open interval and 1,040 triggers of channel 15, of
which 31 find the pool full. A channel marker of channel 15 that pairs with
neither ``Km`` nor ``Km + 1`` then flushes its 1,009 waiting triggers, which
frees the pool without giving any list a spare. After the master marker the
channels close one at a time. Each channel marker is followed by N idle link
cycles, the channel's late trigger at 60% of the same interval and 100 idle
cycles. The drain reads the single entry first before the slope is stored,
which blocks the channel, and again once it is. For channel c, N is c + 1
and c + 2 in the first two of four rounds, which meet the first read, and
c + 17 and c + 18 in the last two, which meet the second. Channel 15 leads
the next cluster and locks again. Both segment records of every channel are
checked against the model, with ``DROP_POOL`` and ``DROP_FLUSH`` exact.

A probe bound into ``trigger_wait`` outside sign-off, on the bench at
9b24fe7 with this change, counted two appends that met the first read (the
link engine waits in ``LINK_READ`` for the read in flight) and two that met
the second (the drained entry ends the relink), and sign-off's coverage
shows the same branches reached.

Scan shift
~~~~~~~~~~

With ``test_mode`` and ``scan_en`` high, ``link_in_data[7:0]`` are the scan
inputs of chains 0 to 7 and ``link_out_data[7:0]`` their outputs. The
section of ``link_framing`` holds every scan input at 0. A chain that has
shifted more times than it holds flops then reads 0 at its output, in a
stitched netlist and in the RTL, whose scan outputs are tied low until the
chains are stitched. The longest chains of the final netlist hold 2,911
flops (``core_clk``, at most 2,927 on revision 2), 1,053 (``link_clk``)
and 165 (``ring_clk``), as the integration notes give them, and the section shifts
3,000, 1,200 and 300 times.

A batch of 120 triggers is closed first, and ``link_clk`` is stopped low
while the heap releases it, so that the output FIFO is full when shift
starts. ``core_clk`` and ``ring_clk`` then run until their chains are
flushed, and ``link_clk`` starts again. From its first edge
``link_out_data[5:0]`` and ``link_out_data[7]`` must read 0, and bit 6 as
well from the 1,200th edge, for 100 more cycles. A pin that stays on the
functional path in shift shows the records of the FIFO. The output, ring
and BIST monitors are off in shift. All three resets are then pulled low
while ``test_mode`` is still high, ``test_mode`` falls, and after the
release the chip must be ready and carry three intervals of traffic with
every counter as the model gives it.

Readings of the specification
-----------------------------

* The returned start bit is launched on the 60th rising ``ring_clk`` edge
  after the edge that sampled the sent one.
* The core is taken as ready 521 core cycles after ``core_rst_n`` rises,
  one cycle beyond the stated 520 because the release is asynchronous. The
  sender is paused from cycle 500 and starts again in the first cycle that
  the input framing rules accept, so that neither edge of the uncertain
  cycle decides a record.
* A receiver leaves the out-of-step state on a gap sampled at or after the
  third rising ``link_clk`` edge after the later of the link reset release
  and the ready point, and not on an earlier gap.
* A trigger that waits in the pool across a ``DEAD_TIME`` write may see
  either value if the model has already checked it, so the bench writes
  ``DEAD_TIME`` only while no such trigger can be waiting. It allows six
  core cycles a trigger for the pool's drain, after 200 cycles for the
  slope and the pipeline, from the record that made the model check them,
  and fails the run if a write comes before that horizon or a trigger of
  the channel is checked while the write is in flight. Triggers that wait
  for their closing marker across the write are checked exactly, with the
  new value.
* A channel marker that pairs with neither ``Km`` nor ``Km + 1`` gives no
  marker index, so the acquisition that follows it starts from the next
  marker of the channel that does pair.
* After a master marker out of sequence, every channel starts its
  acquisition from its next channel marker.
* A lock check decoded within 50 core cycles of a change of a channel's
  bound may see the watermark before or after the change (Specification,
  Merge heap and release). The bench takes the core as caught up with a
  record 200 core cycles after its last beat and after the drain horizon
  above, which covers those 50 cycles, the wait of a marker at decode and
  the read from the input FIFO. The model leaves the late interval of an earlier check
  open.
* The first channel to lock after a core reset is not held back by the
  watermark.
* ``bist_done`` is checked to fall within 3 us of a core reset release.

Running
-------

Each run is one simulation of the same build with ``+test=NAME`` and
``+seed=N`` (sign-off adds ``+period_ns``). The runs and seeds are those
listed under ``bench`` in ``design.json``. Outside sign-off the kit's SRAM
models are compiled with ``FUNCTIONAL`` defined, and ``tb/kit_cells.sv``
stands in for the pads and kit cells. The model self-test is the top
``minorca_model_tb`` with the model and its own file, and prints
``MODEL PASS``. The plusargs ``+trace_link`` and ``+trace_output`` print
every sampled input beat with the receiver state, and every output beat.

Revision 2's bench is this bench with ``eco/tb.patch`` and its model with
``eco/model.patch``, built by ``make CHIP=minorca_eco1 eco-source``. Its runs
are those of ``eco/design.json``, which adds ``lock_lost``. The patch changes
four lines of revision 1's bench, each made wrong by revision 2: the
expected ``ID``, and address 0x07 in the ``ring`` run's list of unmapped
addresses and in its unmapped write, both now 0x08, with 0x07 checked to
answer status ``01``. A clear and a loss in one core cycle cannot be placed
from the pins, since a write takes effect within 8 ``ring_clk`` cycles of
its last bit. The run sweeps loss records across the clear in 10 ns steps
instead, with the channel's bit written 0 and 1, and the rule itself rests
on the RTL's next-state function and its mutants.

Not checked
-----------

The bench checks scan shift only at the scan outputs of flushed chains (see
`Scan shift`_). The content of each chain and its length are checked on the
netlists instead (Gate-level checks, Scan shift), and capture on the final
netlist (Gate-level checks, Scan capture). A BIST that finds a fault cannot be
made through the pins, and
counters wrapping at 2\ :sup:`32` take too long to reach. The bound of 13
core cycles from the input FIFO to the heap is not visible at the pins,
because no record can be released in the slot that inserts it. The
60-cycle ring latency of frames passed on for other chips is checked, but
not a ring of several chips.

Coverage
--------

Sign-off measures line and branch coverage over all eleven runs. On the
bench at 04a29c0 it gives 99.3% of lines (1,500 of 1,511) and 99.0% of
branches (570 of 576), with no exclusion, and on revision 2's twelve runs
99.3% (1,507 of 1,518) and 99.0% (575 of 581). Every point not reached lies
in the link engine of the pending pool (``rtl/trigger_wait.sv``), and none
can be reached:

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - lines
     - branch
     - reason
   * - 374 to 377, 733, 734, 737 to 739
     - ``LINK_WRITE``: the write port's arm, the move into the state and
       the state itself
     - ``LINK_WRITE`` is entered only from ``LINK_WAIT`` when the link read
       returns in a cycle with ``append_valid`` high. That needs a trigger
       taken in the cycle before, and ``pool_hold`` holds every trigger
       then, through ``link_possible`` in the cycle the job starts and
       ``link_busy`` in ``LINK_READ`` and in a ``LINK_WAIT`` that does not
       write back at once.
   * - 729, 730
     - ``link_drained`` in ``LINK_WAIT``
     - The link read is issued only while no read is in flight, and no
       drain read is issued while a relink runs, so no drain read returns
       in ``LINK_WAIT``.

The ``LINK_WRITE`` points were excluded from the figure before this change.
The exclusion is removed because nothing in the runs checks its argument.
An assertion on the state has to look inside ``trigger_wait``, and
sign-off's design check fails a bench that reaches inside the design: a
bind of such an assertion was refused with "1 places where the bench
reaches inside the design". An assertion in the RTL, which sign-off
allows, would check it in every run. Outside sign-off, the probe of
`Relink at the last entry`_ saw no cycle in ``LINK_WRITE`` in any of the
eleven runs of the bench at 9b24fe7 with this change. On a copy of the RTL
whose ``LINK_WAIT`` moved to ``LINK_WRITE`` instead of ``LINK_IDLE`` after a
write-back, the same probe reported the state in 164 cycles of ``late``,
the first as "PROBE LINK_WRITE at 641108.3", while that run still ended
with ``BENCH PASS``, because the extra cycle writes the same word again.


Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic,
with its default seed. On the bench at 04a29c0 the eleven runs catch 26 of
30 and 17 of 20, and revision 2's twelve runs catch 26 of 30 and 16 of 20
of its own draw (sign-off's bench, coverage and mutant checks alone, run in
the continuous-integration clone of that commit). The survivors are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 7 23 22 48

   * - mutant
     - place
     - change
     - reason
   * - 3
     - ``rtl/trigger_wait.sv:406``, ``drain_busy``
     - the second read stage left out
     - Redundant where ``drain_busy`` holds a channel marker and where it
       bars a second drain read: a marker waits two cycles at decode, in
       which no drain read of its channel is issued, and the final drain
       pick is formed from channels without a read in the first stage.
       What is left is one channel's drain rank for one cycle, which
       changes only the order of service.
   * - 4
     - ``rtl/heap_level.sv:82``, level 1
     - bit 24 of the empty word's record inverted
     - Redundant. The record of an empty entry is never read, because
       every compare and move of a child is qualified by its valid bit.
   * - 20
     - ``rtl/heap_flop_level.sv:35``, level 1, entry 1
     - vacancy bit 2 inverted
     - Redundant. An insert steers by the left child's vacancy alone, and
       the right child's vacancy is only written back to its own entry.
   * - 24
     - ``rtl/clock_gate.sv:8``, divider 0's queue
     - the queue's clock gate held open
     - The queued interval's operands are loaded again in every cycle from
       the decode's registers. They change under a waiting interval only
       when a master marker of another length arrives within its wait of
       at most one division, which the runs send only with equal interval
       lengths.
   * - 92
     - ``rtl/merge_heap.sv:148``, ``slot``
     - ``~init_start`` stuck at 1
     - Redundant. ``init_start`` rises only in the first cycle after a
       core reset or at the end of BIST, when ``init_done`` is still low
       from the reset.
   * - 94 (revision 2)
     - ``rtl/heap_stage.sv:166``, level 3
     - a forwarded child A taken as before the carried record
     - Caught on revision 1 by the last channel's close in ``rates``. On
       revision 2 the same scenario does not fail with it, and no better
       test has been found.
   * - 107
     - ``rtl/trigger_wait.sv:244``, ``refill_busy``
     - busy on any read in the first stage
     - Delays refills, spills and flush splices by a cycle while another
       read is in flight, and loses no entry. The storm's rate stays at
       4.000 core cycles a segment with the mutant on, and no check is
       finer than the bar of 4.0.
   * - 110
     - ``rtl/heap_flop_level.sv:62``, level 2
     - the read address also loaded at a write
     - Redundant. The read data is taken only in the cycle after a read,
       from the address that the read loaded, and a write in between moves
       the address only after that cycle's read data has been taken.
