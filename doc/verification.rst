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
are kept unwrapped, so that the dead-time test uses the exact difference.
A ``DEAD_TIME`` value applies to every trigger that the model checks after
the write.

The model has no clock. It cannot tell when the heap releases a record or
when the pool drains, so it bounds the watermark from above. A channel's
bound can be no higher than the greater of ``M[K-1]`` and the master time
of the channel's last accepted trigger, because the heap can only have
taken records that the model has accepted, and the least of these over
the locked, enabled channels bounds ``W``. A channel that relocks with
``M[k0]`` at or above that bound is sure to lock. Where a result would
depend on timing (a channel that relocks below that bound, a pending pool
within 400 entries of full, a trigger that may be lost at a reset and could
also be dropped for another reason), the model reports the stimulus as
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
       bursts of marker pairs that each wait for the divider stop the core's
       reads, so the input FIFO drops triggers (``DROP_OVERFLOW`` above 0,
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
       which ``test_mode`` low makes the chip ignore.
     - Input framing
     - R7
   * - ``late``
     - Triggers of eight channels at the lateness bound (``t = L[K-1]``,
       all with master time ``M[K-1]``) sent back to back, after triggers
       one tick before it and older; a trigger with the local time of the
       marker that follows it; a late trigger sent straight after its
       channel's marker while 40 triggers drain from the closed list, with
       a dead time that makes the order visible; late triggers by the
       direct path; every channel's next interval closed while its closed
       list still drains (36 triggers, then 10). Each channel's triggers
       keep their local-time order.
     - Triggers; Order within a channel; Interface, Where requests meet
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
       flushed. At the end, while every channel acquires again: an interval
       out of range with channel markers ahead of and behind it, missed
       markers, and an interval of 100 local ticks, with ``LOCK_STATUS``
       after each, then relock and a storm with the counters checked.
     - Markers and lock
     - R4, R15
   * - ``rates``
     - One channel with 100 triggers in an interval; the sustained rate on
       four channels only; 300 triggers of one channel in each of three
       intervals, so that consecutive replaces run down the same spine;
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
       ``M[K]``.
     - Triggers; Merge heap and release; Counting
     - R1, R3, R5, R14
   * - ``dead_time``
     - Dead times from 0 to 2\ :sup:`24` - 1 on dense traffic; a
       ``DEAD_TIME`` write while ten triggers of its channel wait for their
       closing marker, which are judged with the new value, after twenty
       judged with the old one; a channel quiet for 2\ :sup:`40` + 500
       master ticks, reached by four jumps of the master time that every
       channel relocks after.
     - Dead time; Interface, Where requests meet
     - R9, R17
   * - ``ring``
     - Reset values, read-write bit masks, writes to read-only registers,
       seven unmapped addresses, frames with hop 3 and 255, frames already
       served, counters and ``SCRATCH`` read and written during a storm,
       frames during a core reset.
     - Interface, Register ring and Registers
     - none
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
* A channel that relocks in a storm sends its marker first in the cluster
  that locks it, because the watermark may otherwise already lie above
  ``M[k0]`` from the other channels' records of interval ``k0``.
* The first channel to lock after a core reset is not held back by the
  watermark.
* When a master marker ends a lock whose channel marker came first, the
  new acquisition may start from that channel marker or from the next one.
  The bench sends no trigger of the channel for two intervals afterwards,
  so both readings give the same counts.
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

Not checked
-----------

The bench does not exercise scan shift or capture (``test_mode`` stays
low). Every chain is shifted on the netlists instead (Gate-level checks,
Scan shift). Capture mode is not run as a functional mode either, because
its clock gates are held open. A BIST that finds a fault cannot be made through the pins, and
counters wrapping at 2\ :sup:`32` take too long to reach. The bound of 13
core cycles from the input FIFO to the heap is not visible at the pins,
because no record can be released in the slot that inserts it. The
60-cycle ring latency of frames passed on for other chips is checked, but
not a ring of several chips.
