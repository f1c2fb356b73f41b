Trigger path
============

The trigger path takes records from the input FIFO, keeps the marker history
and the lock state of every channel, maps each trigger onto the master
timebase and hands it to the merge heap. It is the module ``trigger_path``,
which holds these units:

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - job
   * - ``u_record_decode``
     - ``record_decode``
     - record types, master index, pairing, lock, trigger judgement
   * - ``u_marker_lock``
     - ``marker_lock``
     - marker tables, master times, 16 slope dividers, table read and check
   * - ``u_trigger_wait``
     - ``trigger_wait``
     - pending pool of 1,024 entries
   * - ``u_interp``
     - ``interp``
     - offset times slope plus the interval's master time
   * - ``u_dead_time``
     - ``dead_time``
     - per-channel dead time
   * - ``u_watermark``
     - ``watermark``
     - per-channel bounds and their least

Between the dead-time check and the heap a holding queue of four records
waits for ``insert_ready``.

Pipeline
--------

A trigger whose interval slope is stored and whose channel has nothing
waiting goes straight through:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - stage
   * - 0
     - ``record_read`` high, the record is registered
   * - 1
     - decode: record type, per-channel state, lock, the trigger's interval
       and path; pool requests and the direct entry are registered
   * - 2
     - entry of a direct trigger or of a trigger from the pool; marker table
       and master-time table addresses
   * - 3
     - both tables read in the same cycle
   * - 4
     - table words registered beside the macros; one 40-bit subtraction
       gives both the lateness check and the offset ``d = t - L[k]``
   * - 5 to 7
     - multiply
   * - 8
     - add ``M[k]``
   * - 9
     - dead-time check and update
   * - 10
     - ``insert_valid`` with the record; taken when ``insert_ready`` is high

A trigger that waits in the pool enters at cycle 2 from the pool's drain
buffer. The direct trigger has priority at cycle 2. A drain entry also
gives way to the master-time write that follows every master marker, because
both use the master table's port.

A marker spends three cycles at decode. The first registers its interval
lengths and the bounds of a steady length (the latest length plus and minus
1/16 of it). A channel marker's ``t - L[K]`` is the subtraction that judges
a trigger, and the new master length is registered as a lower half of 20
bits with its borrow and the upper half for either borrow. The second cycle
registers the interval checks, and the third updates the lock state and is
the cycle in which the record is taken. The latest master length is kept
from the master marker that ended it.

At cycle 4 the offset is formed for both tables, in a lower half of 24 bits
and an upper half of 16 bits for either borrow, and the table and the
borrow are selected last.

Entry at cycle 2 needs a credit. Four credits cover the records from cycle 2
to the heap, including the holding queue, so the queue never overflows and
the pipeline after cycle 2 never stalls. The decode sends a trigger on the
direct path only when a credit is free, and otherwise appends it to the
closed list, where it waits its turn.

Stalls at decode
~~~~~~~~~~~~~~~~

The decode reads at most one record a cycle and holds a record in its
register only for these reasons:

.. list-table::
   :header-rows: 1

   * - record
     - held while
   * - trigger
     - the pool is initializing, relinking or flushing, the record before
       was appended to a list without a spare, or the free cache is short
       while a refill is possible
   * - channel marker
     - its first two cycles, a drain read of the channel is in flight, the
       pool is relinking or flushing, or the channel's divider queue is
       taken while the marker may start or fail an interval (its pulse
       number is that of ``Km``, or the channel's close waits for the
       master marker)
   * - master marker
     - its first two cycles, the divider queue of a channel whose close
       waits for this marker is taken, or the pool is relinking or flushing

With conforming input no marker waits for a divider (see `Slope dividers`_),
and the longest stop that remains is the flush after a master marker out of
sequence. The marker takes its three cycles, and the pool then splices one
list a cycle for each channel that lost lock, about 20 cycles in all. At
the link's peak rate of one record in 3.7 core cycles, at most six records
arrive meanwhile, while the 14 entries that the input FIFO keeps for
triggers last about 50 cycles. A marker cluster costs three cycles a
marker, less than the link needs to send one. The drain goes on while
markers wait, so a marker cluster does not stop the heap's supply. A
trigger never waits for the pool to drain. When 1,024 triggers wait, it is
dropped and counted in ``DROP_POOL``.

Decode and lock
---------------

The decode keeps, for each channel, the lock state, a pending flag, a flag
for a lock without a late interval, the latest marker index ``K`` (16 bits),
``L[K]``, the length of the latest closed interval and the bound ``M[K-1]``,
which is ``M[K]`` while that flag is set and is not used before the channel
locks. The last four change only at a channel marker, and the bound also at
a master marker that locks a channel without a late interval. They sit
behind one clock gate. It also keeps the master index ``Km`` and the master
times of ``Km`` and ``Km - 1``.

.. list-table:: Channel states
   :header-rows: 1

   * - state
     - meaning
   * - idle
     - no marker of the current acquisition yet
   * - acquire
     - marker ``k0`` held; with the pending flag, ``k0 + 1`` has arrived and
       the check waits for master marker ``k0 + 1``
   * - locked
     - valid closed interval; with the pending flag, marker ``K`` has closed
       interval ``K - 1`` ahead of its master marker

A channel marker is paired with ``Km`` or ``Km + 1`` by its pulse number. The
interval it closes is checked at once when master marker ``K`` is already
there, and otherwise at that master marker, for every pending channel in the
same cycle. A locked channel whose marker comes ahead of the master keeps its
lock until then: the open list is moved onto the closed list at once, the
local checks are kept in a flag, and the master marker decides on the whole
interval. A master marker out of sequence returns every channel to idle,
and each locked one counts a loss of lock. A pause marker, whose new master
length has bit 39 or 38 set (registered with the other checks), returns
every locked channel to idle in the same way. After either marker the
master length is not valid, so the watermark forms no result from
``M[Km-1]`` until the next master marker in sequence. While the watermark
unit holds a pause step open, every lock check fails. A successful close
queues interval ``K - 1`` for the channel's divider, and a failed one queues
it for a word with a slope of 0.

Slope dividers
~~~~~~~~~~~~~~

Each channel has a serial divider (``slope_div``) with room for one
interval in front of it. A queued interval takes its master length, local
length, ``L[k+1]`` and index ``k`` with it, so the decode can go on to the
channel's next markers at once. The divider starts on the interval when the
word before it has gone to the table write, and after 24 steps the word
``{slope, L[k]}`` is written into the marker table, ``L[k]`` being rebuilt
as ``L[k+1]`` less the divisor. The channel's resolved index then moves to
``k``. With the divider free, the word is written about 30 cycles after the
close. The words of one channel are written in the order of their
intervals, failed ones included.

With conforming input a channel starts at most two divisions within one
divider time: that of a marker arriving up to one interval after its master
marker, and that of the channel's next marker, decided at the next master
marker or on arrival after it. A third start needs a further master marker,
an interval later, so the queue is never taken when a marker needs it. A
sender outside these rules can make a marker wait for one division at most.

A disable can fail a waiting close in any cycle. If the queue is taken
then, the failure is kept as a flag and queued behind the interval ahead of
it, which for a locked channel is always the one before.

An interval queued while the channel has nothing in its queue, divider or
table write moves the resolved index to ``k - 1`` at once. An index left
from an earlier lock therefore never marks an interval of the new lock as
resolved, however many intervals the channel spent without lock, and the
triggers of older intervals that still wait are resolved already. A trigger
decoded in the cycle in which the index moves is not sent on the direct
path.

Marker prediction and check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decode holds ``L[K]`` of every channel in flops, so the bracketing marker
is found exactly at cycle 1 by the sign of ``t - L[K]``:

* not before ``L[K]``: interval ``K``, the trigger is appended to the open
  list;
* before ``L[K]``: interval ``K - 1``. The trigger goes direct when the slope
  of ``K - 1`` is stored, the channel's closed list, drain reads and drain
  buffer hold none of its triggers and a credit is free, and is appended to
  the closed list otherwise. For a channel locked without a late interval it
  carries ``L[K] - 2^39`` in place of its time, so that the check at cycle 4
  drops it and counts it in ``DROP_LATE``.

At cycle 4 the subtraction ``t - L[k]`` with the word read from the table
checks the lower bound. A negative result means the trigger is older than
``L[K-1]`` and it is dropped and counted in ``DROP_LATE``. A trigger that
waited in the pool carries ``k`` in its pool word and needs no prediction.
No prediction can miss, so no correction loop exists and the bound of 11
cycles holds in every case.

A slope of 0 in the marker word marks an interval that failed after its
triggers were put in the closed list. Every valid interval has a slope of at
least 64, because the master length is at least 256 and the local length is
below 2\ :sup:`24`. Such a trigger is dropped and counted in ``DROP_FLUSH``
at the check.

An offset of 2\ :sup:`24` or more can only come from a trigger that was sent
ahead of its closing marker with a later count. It is held at
2\ :sup:`24` - 1.

Memory words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - address
     - bits 63:40
     - bits 39:0
   * - marker table A (``u_marker_a``)
     - channel 0 to 7 in bits 8:6, ``k`` mod 64 in bits 5:0
     - slope, 22 fraction bits, 0 for a failed interval
     - ``L[k]``
   * - marker table B (``u_marker_b``)
     - channel 8 to 15 in bits 8:6, ``k`` mod 64 in bits 5:0
     - as table A
     - as table A
   * - master times (``u_master``)
     - ``k`` mod 256
     - bits 63:56 zero, bits 55:40 the 16-bit master index
     - ``M[k]``

Pending pool
------------

The pool holds 1,024 entries, 0 to 511 in ``u_pending_a`` and 512 to 1,023
in ``u_pending_b`` (bit 9 of the entry number selects the macro).

.. list-table:: Pending word
   :header-rows: 1

   * - bits
     - field
   * - 63:58
     - zero
   * - 57:48
     - next entry
   * - 47:40
     - interval ``k`` mod 256
   * - 39:0
     - local timestamp ``t``

Lists
~~~~~

Each channel has an open list (interval ``K``) and a closed list. Each of the
32 lists has in flops its head, tail, count and a spare entry with a valid
flag. The spare is a free entry that the tail's next pointer already names,
so an append writes the new trigger into the spare, with the next spare as
its next pointer, in one write. A list keeps its spare while it is empty.
Spares are free entries, so when the free entries run out an append takes
the spare of another list, and exactly 1,024 triggers can wait.

Free entries are kept in a cache of up to eight entry numbers in flops and a
stack threaded through the pool's next pointers, with its head and count in
flops. Drained entries go to the cache, so under steady load the cache
serves the appends and the stack is not touched. The cache is refilled from
the stack, one read at a time, while it holds fewer than six entries, and
spills one entry to the stack when it holds seven or more.
Initialization writes the stack as the chain 0, 1, ... 1,023 in 512 cycles,
both macros at once.

.. list-table:: List operations
   :header-rows: 1
   :widths: 18 82

   * - operation
     - effect
   * - append
     - one write. A list without a spare takes an entry from the cache, or
       when the cache and the stack are empty, the spare of another list.
       When such a list is not empty, its tail is relinked afterwards.
   * - close
     - at a successful close, or a close waiting for the master, the open
       list is moved onto the closed list and the two lists swap spares.
       When the closed list is not empty, its entries are kept as a
       segment (its count and the open list's head in flops), and the
       drain takes the open list's head after the segment's last entry.
       Only a close that finds a segment still pending relinks the closed
       list's tail to the open list's head.
   * - relink
     - read the tail word and write it back with the new next pointer in
       the cycle it returns, or later when an append takes the write port.
       The decode holds records until the write, and no drain read starts.
       A relink after an append therefore costs the decode four cycles,
       which is about the input link's pace of one record in 3.7 cycles
       when the pool runs out of free entries and every append takes the
       spare of another list.
   * - drain
     - read the head of a closed list of the channel with the earliest
       watermark bound among the channels whose closed list is not empty,
       not blocked, not already being read and without a channel marker at
       decode. A channel with two or more records in flight goes after the
       others, and of equal bounds the one with none in flight goes first.
       The choice is a registered tournament in two rounds (the best of
       four in each group, then the six pairs of group winners), formed
       twice, with and without the channel read in the current cycle, so
       the pick lags the bounds by about two cycles. A channel whose read
       is in its first stage takes part in the first round, ranked with the
       channels that have two records in flight, so a channel that drains
       alone is read every third cycle and makes up the cycles lost to
       refills, spills and writes to its macro. The channel is read
       only if it is still ready. If the word's interval is
       resolved (``k`` not after the channel's resolved index), the trigger
       goes to the two-entry drain buffer, the head moves on and the entry
       goes to the cache. Otherwise
       the channel is blocked until its resolved index changes. Up to two
       drain reads are in flight when the buffer has room for both.
   * - flush
     - at a loss of lock, one write splices the open list onto the free
       stack (the tail's next pointer becomes the stack head) and its count
       is added to ``DROP_FLUSH``. The list keeps its spare. The list to
       splice and its count are picked a cycle ahead, passing over the one
       spliced in that cycle, so the lists are spliced one a cycle. The
       count cannot change meanwhile, because the decode holds every record
       while a flush is pending.

Entries are counted, not terminated, so a tail's next pointer is never read
and may name an entry that another list has since taken. One pool read
starts a cycle, with the priority relink, refill, drain. A relink read runs
alone, and refills run one at a time. One pool write happens a cycle, with
the priority initialization, append, relink, flush, spill. A read waits when
the write of the same cycle uses its macro.

A drain read can return the tail that an append has just scheduled for a
relink. The drain then takes the relink's new next pointer as the list's
head and ends the relink, because the entry is free from then on.

Dead time
---------

The dead-time check uses ``since = m - last`` of the record's channel and
drops the record when the channel's flag is set, ``since`` is below
2\ :sup:`24` and below ``DT``. The channel's ``last`` and ``DT`` are picked
in cycle 8 from the channel that the record carries through the multiplier,
and the record checked in cycle 8 passes its own time on when it is of the
same channel. An accepted record sets the flag and writes
``last``, whose 640 flops sit behind a clock gate enabled by the accept. The
flags are cleared by a sweep of one channel a cycle, when the watermark is
at least 2\ :sup:`24` ticks past ``last``. That is past ``last + DT`` for
every dead time, and far short of the wrap at 2\ :sup:`39`. Clearing later
than ``last + DT`` changes no result. A record that is not below the
watermark has ``m - last`` of at least ``DT`` once the watermark has passed
``last + DT``, and a record below the watermark is dropped by the heap.

The sweep picks ``last`` two cycles before the test and forms the
difference to the watermark in between, as a lower half of 24 bits and an
upper half of 16 bits for either borrow. The test is skipped when a record
of that channel was accepted since the pick.

At the end of a pause step every flag is cleared at once (see Watermark).
No record can reach the check then, and every ``last`` is at least
2\ :sup:`38` ticks old.

The ``DEAD_TIME`` value in force when the record reaches the check is used.

Watermark
---------

A channel counts when it is locked and enabled, or while it is busy (a
channel that has lost lock still has records to hand over). A channel is
busy while its closed list, its drain reads or drain buffer entries, or its
count of records in flight (from the direct entry or the drain buffer to
the heap or a drop) is not empty.

Each channel has a bound, the later of the master time of its last record
taken by the heap and ``M[k]``, with ``k`` as in the specification. The
unit holds the decode's bound (``M[K-1]``, or ``M[K]`` after a lock without a
late interval) and one flag a channel for the older case:

* A close (the decode's update of the channel's bound) that finds the
  channel busy sets the flag, because its waiting triggers belong to an
  interval before the new ``K - 1``. The flag is cleared when the channel is
  no longer busy.
* A record taken by the heap becomes the bound one cycle after the take. It
  is never before the bound for a conforming sender.
* Without the flag the bound is raised to ``M[K-1]`` when that is later.
  The scan below does this for the channel it reads, and skips it when the
  bound has been written since the read. A locked channel that is not busy,
  holds a trigger in its open list and whose master marker ``K`` has
  arrived is raised to ``M[K]`` instead, taken from the last two master
  times by the channel's pulse number.
* A close that finds the channel idle, and every cycle in which the channel
  does not count, set the bound to the decode's bound. This also starts the
  bound afresh when the channel locks.

While the flag is set the bound is the last record's master time or the
``M[k]`` that was in force at the close, whichever is later, which is the
specification's value as long as the older triggers wait. After they have
gone and before the channel's first record of interval ``K - 1`` is taken,
and for up to 16 cycles until the scan raises it, the bound is lower than
the specification's, which never lets a record through early.

The least over the counting channels is formed by a scan of one channel a
cycle (the bound is picked in one cycle and compared in the next), and the
watermark takes the scan's result every 16 cycles, in the cycle after the
scan, when it is not before the current value.
``watermark_valid`` rises with the first result. Each channel's bound only
grows while it counts, and a record that appears after its channel was
scanned is not below the bound read, so the result of a scan is still a
lower bound when it is taken. A channel that locks during a scan, or before
its result is taken, may be missing from it, so that result is discarded. A
scan in which no channel counts gives ``M[Km-1]``, which the watermark takes
under the same rule once it is valid.

The decode signals a new lock from its registered lock state. No result is
taken while a marker that may lock a channel (a channel marker of an
acquiring channel, or a master marker while a close waits for it) is at
decode, so the watermark cannot pass the ``M[k0]`` that the lock is judged
against.

Pause step
~~~~~~~~~~

The decode flags a pause marker with its master-time write, and the unit
sets its pause flag a cycle later and holds it until the step ends. The
flag blocks every lock at decode. While it is set, the earlier of the last
two master times is not updated, so it keeps the last master time before the
pause marker, and a scan in which no channel counts gives that time in place
of ``M[Km-1]``. The watermark takes it under the usual rule. No channel is
locked while the flag is set, so no bound needs the earlier time, and the
first master write after the step brings it up to date.

The heap reports a root slot in which it holds no record. In that cycle
every record that the heap has taken is counted in its occupancy, and every
other record is in a closed list or counted in flight, so the unit registers
the heap's report together with no channel busy and no open list holding a
trigger. The step ends in a cycle in which that registered sample is set, no
master marker is written and no marker that may lock a channel is at decode.
The watermark then takes the latest master time, the scan under way is
discarded, and the flag is cleared. The dead-time flags are cleared while
the pause flag and the sample are both set. With no channel locked nothing
can enter the pipeline, so the sample still holds when the step ends.

Latency assertion
-----------------

The concurrent assertion ``direct_latency`` in ``trigger_path`` starts at a
record read in cycle 0 that the decode sends on the direct path in cycle 1,
with no credit in use and no drain entry in the same cycle. It requires that
in cycle 10 the record is offered to the heap (``insert_valid``), or was
dropped at the lateness check in cycle 5 or at the dead-time check in cycle
9. With ``insert_ready`` high in cycle 10 the record is taken in the 11th
cycle.

Behaviour the specification leaves open
----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - behaviour
   * - channel marker whose pulse number pairs with neither ``Km`` nor
       ``Km + 1``
     - a locked channel loses lock, and the channel returns to idle
   * - interval closed by its channel marker ahead of the master marker, and
       failed by the master marker
     - loss of lock; its triggers already in the closed list are dropped and
       counted in ``DROP_FLUSH`` when they reach the check, and the channel
       acquires again from marker ``K``
   * - channel marker while a locked channel's close waits for the master
     - loss of lock and the waiting interval fails as above; the marker then
       starts a new acquisition
   * - a marker that would queue a third interval of its channel within
       one division
     - the marker waits at decode until the divider passes its word on
   * - ``DEAD_TIME`` written while a trigger waits in the pool
     - the value in force at the dead-time check is used
   * - trigger older than ``L[K-1]`` while the closed list is not empty
     - it is appended and counted in ``DROP_LATE`` at the check
   * - waiting records of a channel that has lost lock, and the watermark
     - they hold the watermark down until they reach the heap
