Merge heap
==========

The merge heap (module ``merge_heap``) keeps up to 1,023 segment records in
a ten-level binary min-heap ordered by master time and releases the least
one when it lies below the watermark. Level ``k`` holds ``2^k`` entries.
Levels below ``HEAP_FLOP_LEVELS`` are held in flops and the others in SRAM.
One operation enters at the root every four core cycles and moves down one
level every three cycles, so up to eight operations are in flight at a time,
spaced four cycles apart. Every level has its own operation registers and
compare logic (``heap_stage``), and every level below the root has its own
storage port (``heap_level``).

.. list-table:: Submodules
   :header-rows: 1

   * - module
     - instances
     - job
   * - ``heap_stage``
     - ``g_stages[k].u_stage``, k = 0 to 9
     - operation registers, child A register, registered forward match,
       compares, write word and the operation handed to the next level
   * - ``heap_level``
     - ``g_levels[k].u_level``, k = 1 to 9
     - write register (also the forwarded entry), storage port, storage
   * - ``heap_flop_level``
     - inside ``heap_level`` for a flop level
     - entries behind one clock gate each, read with the SRAM wrapper's
       timing
   * - ``clock_gate``
     - root, every flop entry, flop read data, operation, child A and
       write registers
     - clock gating, ``test_enable`` = ``shift_mode``

Heap word
---------

Every level stores the same 64-bit word. The vacancy count belongs to the
position, not to the record: when a record moves up a level, the vacancy
count of the node it leaves stays where it is.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 39:0
     - master time
   * - 43:40
     - channel
   * - 44
     - valid
   * - 54:45
     - vacancy, the number of empty entries in the subtree below and
       including this node (at most ``2^(10-k) - 1`` at level ``k``)
   * - 63:55
     - spare, written as zero

An empty node always has empty children, so the valid entries form a
subtree that contains the root. The root vacancy is therefore 1,023 minus
the number of records held, and ``occupancy`` is its complement.

Operations
----------

Times are compared by the sign of the 40-bit difference (``a`` is before
``b`` when bit 39 of ``a - b`` is set). An operation arrives at node ``p``
of level ``k`` with the node's vacancy count and, for an insert, the
record stored at ``p``. The compare at level ``k`` decides what ``p`` holds
next and where the operation goes:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - operation
     - written to ``p``
     - continues
   * - insert of ``x``
     - ``x`` if ``p`` is empty, else the earlier of ``x`` and the stored
       record; vacancy minus one
     - when ``p`` was occupied, with the later record, to child A if its
       vacancy is not zero, else to child B
   * - release
     - the earlier valid child, or an empty word when both children are
       empty; vacancy plus one
     - into the child that moved up
   * - replace with ``x``
     - ``x`` when no valid child is before it, else the earlier valid
       child; vacancy unchanged
     - with ``x``, into the child that moved up

Between equal children child A is taken. A replace places ``x`` at a node
when it is equal to the earlier child. At level 9 no operation continues.
An insert only enters a subtree whose vacancy is not zero, so it always
finds an empty node.

Root slot
---------

Cycles are numbered by a free-running phase counter, and the root slot is
phase 0. In a slot after the initialization, and not in the cycle of
``init_start``, both ``insert_ready`` and (with a releasable root)
``release_valid`` are high. The root is releasable when it is valid,
``watermark_valid`` is high and the root time is before ``watermark``. Both
watermark inputs are registered before use, so they take effect one cycle
late. The watermark moves back only at the end of a pause step, when the
heap is empty. Otherwise this can only delay a release or keep an insert
that the newer watermark would drop, and releases and inserts are judged
against the same value, so the released sequence stays in order.

.. list-table::
   :header-rows: 1

   * - insert taken
     - release taken
     - insert before watermark
     - heap full
     - result
   * - no
     - yes
     - any
     - any
     - release
   * - yes
     - yes
     - no
     - any
     - replace
   * - yes
     - no
     - no
     - no
     - insert
   * - yes
     - no
     - no
     - yes
     - dropped, ``drop_full`` one cycle later
   * - yes
     - yes or no
     - yes
     - any
     - dropped, ``drop_late`` one cycle later; a taken release goes on alone

The heap is full when the root vacancy is zero. This count is exact in
every slot, because the operation of the previous slot has written the root
one cycle before.

Schedule
--------

The SRAM wrappers return read data two cycles after the address. With one
level every three cycles, child A of the next level must be read in the
same cycle as the compare that picks the node, so the compare at level
``k`` drives the address of level ``k+2`` directly. For an operation whose
root slot is cycle ``s``:

.. list-table::
   :header-rows: 1

   * - cycle
     - level ``k`` stage
   * - ``s + 3k``
     - operation registers of level ``k`` loaded (from the slot when
       ``k`` = 0, else from the compare at level ``k-1``); child A of ``p``
       read from level ``k+1``
   * - ``s + 3k + 1``
     - child B read from level ``k+1``
   * - ``s + 3k + 2``
     - child A read data taken into the child A register; forward match
       and, for an insert, the carried record against the stored one,
       both registered
   * - ``s + 3k + 3``
     - compare: child A register, child B straight from the wrapper's read
       register, forwarded entry; root written, or the write register of
       level ``k`` loaded
   * - ``s + 3k + 4``
     - the write register is written into level ``k``

The compare at level 9 falls in cycle ``s + 30``. Each level port
therefore sees, in every four cycles, read A, read B, an idle cycle and the
write of the operation ahead:

.. list-table::
   :header-rows: 1

   * - level
     - read A
     - read B
     - idle
     - write
   * - 1, 5, 9
     - phase 0
     - 1
     - 2
     - 3
   * - 2, 6
     - 3
     - 0
     - 1
     - 2
   * - 3, 7
     - 2
     - 3
     - 0
     - 1
   * - 4, 8
     - 1
     - 2
     - 3
     - 0

Read A is made on every compare two levels above, also when that operation
settles and the data is not used, and level 1 is read in every slot, so
that no SRAM enable waits for a compare. For the same reason the operation
registers of level ``k`` are loaded on every compare at level ``k-1`` (at
the root, in every slot), and the busy flag alone tells whether an
operation arrived. The level is always free by then, because the operation
ahead left it one cycle before. The initialization writes every level in
every cycle and no operation runs during it.

Forwarding
----------

The operation behind reads its children at level ``k+1`` before the
operation ahead writes that level: the operation ahead loads the write
register of level ``k+1`` one cycle before the compare behind it, and
storage takes it in the compare cycle. The compare at level ``k`` therefore
replaces child A or child B by the write register of level ``k+1`` when that
register is valid and its node is ``2p`` or ``2p+1``. The operation two
ahead has written level ``k+1`` before the reads, so one forwarding source
per level is enough. The node's own record and vacancy count, taken at the
compare above, need no forwarding, because no other operation writes the
node between that compare and this one. The pipeline model checks both
statements.

The match of the write register with ``2p`` and ``2p+1`` is made a cycle
early, in the capture cycle, from the strobe and node of the compare at
level ``k+1`` that loads the write register. Two flags beside the child A
register hold it, so the node compare stays out of the compare cycle.

Flop levels keep the wrapper's read timing so that every level follows one
schedule. A flop level takes its entry one cycle later than a macro would,
which gives the same data because no write reaches a level in the cycle
after one of its reads.

Storage and initialization
--------------------------

.. list-table::
   :header-rows: 1

   * - level
     - entries
     - storage at ``HEAP_FLOP_LEVELS`` = 4
     - instance
   * - 0
     - 1
     - root register
     - ``merge_heap`` itself
   * - 1, 2, 3
     - 2, 4, 8
     - flops (at 3, level 3 is a ``sram_64x64``)
     - ``g_levels[k].u_level.g_flops.u_storage``
   * - 4, 5, 6
     - 16, 32, 64
     - ``sram_64x64`` (at 5, level 4 is flops)
     - ``g_levels[k].u_level.g_ram.g_level<k>.u_level<k>_ram``
   * - 7, 8
     - 128, 256
     - ``sram_256x64``
     - as above
   * - 9
     - 512
     - ``sram_512x64``
     - as above

``init_start`` stops every operation in flight, empties the root, and
starts a sweep of 512 cycles that writes every address of every level with
an empty word and the full vacancy count of that level. Levels with fewer
entries are written more than once. ``init_busy`` is high from reset until
the end of the first sweep, and for the 512 cycles after every
``init_start``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - function
   * - ``clk``, ``rst_n``
     - in
     - ``core_clk`` and its synchronized reset (asserted low)
   * - ``shift_mode``
     - in
     - scan shift (``test_mode & scan_en``): test enable of every clock gate,
       and disables the SRAMs
   * - ``init_start``
     - in
     - one-cycle pulse, starts the initialization
   * - ``init_busy``
     - out
     - high from reset until an initialization has ended
   * - ``insert_valid``, ``insert_time[39:0]``, ``insert_channel[3:0]``
     - in
     - record offered, held until taken
   * - ``insert_ready``
     - out
     - high in every slot after initialization, whatever the occupancy
   * - ``watermark[39:0]``, ``watermark_valid``
     - in
     - release bound, registered inside
   * - ``release_valid``, ``release_time[39:0]``, ``release_channel[3:0]``
     - out
     - root record, valid in a slot when the root is releasable
   * - ``release_ready``
     - in
     - output FIFO has room; release taken with ``release_valid``
   * - ``drop_late``
     - out
     - one-cycle pulse, the cycle after an insert before the watermark was
       taken and dropped
   * - ``drop_full``
     - out
     - one-cycle pulse, the cycle after an insert was taken and dropped by a
       full heap
   * - ``occupancy[10:0]``
     - out
     - records held, counted when an operation passes the root (three cycles
       after its slot)
   * - ``empty``
     - out
     - high in a slot in which the heap holds no record, every operation of
       earlier slots having passed the root
   * - ``bist_mode``, ``bist_enable``, ``bist_write``, ``bist_address[8:0]``,
       ``bist_data``, ``bist_check``
     - in
     - BIST bus, to every SRAM wrapper
   * - ``bist_error[9-HEAP_FLOP_LEVELS:0]``
     - out
     - SRAM wrapper errors, bit ``i`` from level ``HEAP_FLOP_LEVELS + i``,
       so level 9 is the top bit

Timing
------

The level loop of level ``k`` starts at registers only: the child A
register, the wrapper's read register of level ``k+1`` (child B), the
write register of level ``k+1`` (the forwarded entry), the operation
registers and the two forward flags. Six 40-bit compares run in parallel,
one for every pairing that forwarding can give, and the forward flags
pick one result of each row:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - result
     - no forwarding
     - child A forwarded
     - child B forwarded
   * - B before A
     - B, A
     - B, forwarded entry
     - forwarded entry, A
   * - A before the carried record
     - A, record
     - forwarded entry, record
     - A, record
   * - B before the carried record
     - B, record
     - B, record
     - forwarded entry, record

One select then drives the write word into the write register of level ``k``
(or the root), the node bit and vacancy of the operation handed to level
``k+1``, and address bit 1 of the SRAM of level ``k+2``. The resident record
handed on is read only by an insert, so it is steered by the vacancy of
child A, like the insert itself, and does not wait for a compare. The
compare of the carried record with the resident one, which only an insert
uses, is registered in the capture cycle. In the root slot the releasable
test and the late test are two compares against the registered watermark
that run side by side, and the root operation registers load on the slot
alone. SRAM write data and write addresses come from the write register, one
cycle after the compare, and no SRAM enable depends on a compare. No path
runs from a read register through more than one compare and select before a
register or an SRAM pin.

The synthesis of ``merge_heap`` alone, at the slow corner with 0.25 ns of
setup uncertainty and 2.0 ns at every port, gives the worst slack below,
before wires and repair. Synthesis gives up speed for area until its own
layout estimate just meets the clock, so the slack at 8.474 ns stays small
however short the loop is, and the shorter clocks show how fast the logic
can be built. The last row leaves out the ports and the SRAM read paths,
which do not depend on this logic.

.. list-table::
   :header-rows: 1

   * - clock
     - worst slack
     - worst path
   * - 8.474 ns
     - +0.45 ns
     - level 1 read register to the root record
   * - 7.0 ns
     - +0.03 ns
     - level 3 read register to the write register of level 2
   * - 4.5 ns, register to register
     - -0.20 ns
     - level 9 read register through the compare at level 8 to the
       vacancy register of stage 9

At 8.474 ns the path from the compare at level 2 to the address pin of the
level 4 SRAM keeps 2.4 ns, because the macro's address setup time is
negative.

Size
----

The same synthesis at 8.474 ns gives the following. Area includes the
SRAMs.

.. list-table::
   :header-rows: 1

   * - ``HEAP_FLOP_LEVELS``
     - cells
     - registers
     - clock gates
     - area (um2)
     - SRAMs
   * - 3
     - 20,336
     - 3,281
     - 37
     - 849,968
     - 7
   * - 4
     - 19,841
     - 3,708
     - 46
     - 814,652
     - 6
   * - 5
     - 21,465
     - 4,576
     - 63
     - 814,794
     - 5

Findings
--------

* The compare at level ``k`` drives address bit 1 of the SRAM of level
  ``k+2`` (which child of the chosen node is read as child A). With a read
  latency of two cycles and three cycles a level, child A of the next level
  must be addressed in the compare cycle, so no register can take that bit
  without a fourth cycle a level. The floorplan must therefore keep the SRAM
  of level ``k+2`` near the logic of stage ``k``, besides the read register
  of level ``k+1``.
* ``insert_ready`` is high one cycle in four, so a record offered just after
  a slot waits up to three cycles before the heap takes it. Latency figures
  that assume ``insert_ready`` high on arrival must add this wait.
* The heap completes a replace in every slot whenever the root is
  releasable (4.000 cycles a segment in the unit testbench). In the chip
  testbench's workload run (seed 1), 379 of 3,518 inserts found the root
  not releasable and went alone, each followed later by a release alone,
  and the output ran at 4.13 to 4.35 core cycles a segment over seeds 1 to
  3 (4.11 to 4.18 in the saturated run). In all but one of those inserts the new record was later than the
  root, so passing a record straight to the output would not help. A copy
  of the heap that held an insert back for up to one, two or four slots
  while the root was not releasable ran at 5.3 to 7.3 cycles a segment and
  lost segments, so inserts are never held.

Pipeline model
--------------

``model/heap_pipeline.m`` is a Murphi model of the heap pipeline cycle by
cycle, checked with Rumur. It has three levels (seven nodes), record times
0 to 2 and a watermark from 0 to 3, which is the smallest size at which
three operations are in flight and each level is both read and written by
neighbouring operations. It holds the storage of every level, the operation
registers of every level (with child A and child B as taken at their read
cycles), the write register of every level as the only forwarding path,
the phase counter, and the slot rule with a nondeterministic insert,
``release_ready`` and watermark step. Idle registers are undefined.

Checks:

* one access per level and cycle, and every level free at each compare
  above it and the root free at each slot, since their registers are
  loaded then;
* the children after forwarding equal storage with the pending writes
  applied, and the node's vacancy and stored record equal their registers;
* heap order and the empty-subtree rule at every write, and every vacancy
  count within its subtree size;
* an insert never enters a full subtree or reaches a full leaf;
* every released record is the least held, was inserted, and is not before
  the previous release;
* at every slot the root vacancy plus the records held is seven;
* with no operation in flight, every vacancy count is exact and the stored
  records equal the records inserted and not released;
* from every state, a state with an empty heap and no operation in flight
  can be reached (no deadlock).

The model passes with 629,902 states in about 31 s on two threads. With
forwarding removed it fails at once on a stale child, and with those
assertions also removed, on the empty-subtree rule; with the release
taking the later child it fails on heap order. A fourth record time gives
4.8 million states and about 4.5 minutes, too close to the limit to be
kept.

The model leaves out channels (equal times are not told apart, so an
exchange of two records of equal time is not seen), the 40-bit wrap of the
compare, levels 3 to 9 (the schedule repeats every level, and each level
only meets its neighbours), the two register stages of the SRAM read (a
read gives storage as it is in the read cycle), the flop and SRAM
distinction, initialization, reset, ``init_start`` in mid-traffic, clock
gates and BIST. The watermark moves only at slots and by one step.

Decisions taken while writing the model:

* child A of the next level is read in the compare cycle, from the
  compare's own result;
* storage is written from the write register one cycle after the compare,
  which is also the entry forwarded to the operation behind;
* a vacancy count stays with its node;
* a release ends by writing an empty word only where both children are
  empty;
* the full test at the slot uses the root vacancy.

Unit testbench
--------------

``tb/unit/merge_heap_tb.sv`` drives the ports of ``merge_heap`` at the
default size and checks every slot against a reference queue: the slot
spacing, ``occupancy``, ``release_valid`` from the least queued record and
the registered watermark, the released record (least time, present in the
queue, not before the previous release), ``drop_late`` and ``drop_full``
in the following cycle, ``init_busy`` in every cycle, and that nothing is
offered in the cycle of ``init_start``. Times start 16,384 ticks below the
40-bit wrap and cross it. A cycle limit stops a hung run. The run is chosen
by ``+test=`` and repeated by ``+seed=``:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - test
     - sequence
   * - ``random``
     - random inserts (5% late) and release readiness under a moving
       watermark, up to about 800 records held, then drained
   * - ``spine``
     - 1,023 records of one time, then 1,023 back-to-back replaces with a
       later time, each running down the leftmost path first; then 600
       distinct records and replaces that each sink to the bottom. Prints
       ``FIGURE core_cycles_per_segment``
   * - ``full``
     - 1,023 records, inserts dropped while full, replaces while full,
       drain
   * - ``watermark``
     - no release without ``watermark_valid`` (inserts below its value are
       kept), release only below the watermark, late inserts dropped
   * - ``init``
     - ``init_start`` in mid-traffic in each of the four phases, then
       traffic; a core reset in mid-traffic, then initialization and traffic
   * - ``bist``
     - BIST writes and checks at addresses 5, 100 and 300 give the error
       bit pattern of the level order, then initialization and traffic
   * - ``all``
     - the six in turn (default)

The testbench runs under the simulator with the kit's SRAM and clock-gate
models (the SRAM models with ``FUNCTIONAL`` defined). Verilator does not read
the kit's primitive latch, so the Verilator build takes the clock gate cell
from ``tb/kit_cells.sv``.

.. list-table:: Results, ``+test=all``
   :header-rows: 1

   * - simulator
     - seeds
     - result
     - ``core_cycles_per_segment``
     - records held at most
   * - Verilator 5.046
     - 1 to 11
     - pass
     - 4.000
     - 1,023
   * - Verilator, ``HEAP_FLOP_LEVELS`` = 3 and 5 (edited copy)
     - 1 to 3
     - pass
     - 4.000
     - 1,023
   * - the team's simulator, four-state
     - 1 to 5
     - pass
     - 4.000
     - 1,023
   * - the team's simulator, ``HEAP_FLOP_LEVELS`` = 3 and 5 (edited copy)
     - 1
     - pass
     - 4.000
     - 1,023
   * - the team's simulator, random start state of ``merge_heap``
     - 1 to 3
     - pass
     - 4.000
     - 1,023

Faults put into copies of the RTL by hand were all caught: a forward flag
that is never set, a forwarded child judged by the compare of the stored one
(in each of the four places), the resident handed on by the compare instead
of the vacancy, forwarding of child A or child B removed, vacancy steering
inverted, the release taking the later child, the carried record compared
with child A only, the release vacancy not incremented, read A at the
address of child B, ``drop_full`` without the release term, an insert at a
full heap without the release term, the late test without
``watermark_valid``, the slot open in the cycle of ``init_start``, no flush
on ``init_start`` (at the top and in the stages), an initialization one
cycle short, the root vacancy reset wrong and the releasable test without
the valid flag.
