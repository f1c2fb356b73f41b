Protocol models
===============

The record and marker protocol and the heap pipeline are model-checked in
Murphi with rumur before their RTL is written. Both models are kept at the
smallest size at which requests collide. The message model
(``model/messages.m``) holds the records, markers, lock, per-channel lists,
watermark and release as the specification states them. The heap pipeline
model (``model/heap_pipeline.m``) holds the heap cycle by cycle.

Message model
-------------

The model has a frame master, two channels and the core between them. Every
record that the sender emits is decoded at once, in link order: master
markers, channel markers paired by pulse number, triggers judged against
``L[K]`` and ``L[K-1]``. Each channel has an open list, a closed list and a
slope divider. Records leave the closed list or the direct path into one
in-order path to the heap, and the heap holds two records. A replace is
taken as the release followed at once by the insert, and an insert alone
finds the heap either with room or full (``DROP_HEAP_FULL``). The divider,
the drain of a closed list, the heap insert and the release fire on their
own, in any order with each other and with the arrival of records, so every
interleaving of a marker with work in the core is explored. An insert alone
while a release is possible is among those orders, so the rule that keeps 64
records in the heap (Merge heap and release) needs no change to the model.

Time
~~~~

Local counts equal master times in the model (rate 1, offset 0).
Interpolation maps interval ``k`` monotonically into
[``M[k]``, ``M[k+1]``], and the sign-of-difference rule depends only on
differences, so a channel's rate and offset change no order. A marker
interval is 2 ticks long, so a trigger can lie on a marker, inside the
interval, or on the count of the next marker.

Times and marker indices are held relative to the master's next marker and
age by one interval at each master marker. A value six intervals behind
the master's next marker saturates and is out of the window. The core may compare or read no such
value, and the check fails when it does. Every comparison that the core
makes therefore spans less than six marker intervals (60 us at 100 kHz) in a
passing run, far inside the 2\ :sup:`39` ticks for which the sign rule is
exact. Pulse numbers are the indices modulo 4.

Sender
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - record
     - may be sent when
   * - master marker ``k``
     - every channel has sent (or lost) its marker ``k - 1``
   * - channel marker ``k``
     - the master has sent marker ``k - 1``, so a channel marker is at most
       one interval ahead of the master and at most one behind
   * - trigger in order
     - its local time is not before the channel's last marker or in-order
       trigger, and not after the count of the channel's next marker
   * - trigger at the lateness bound (once)
     - in the interval before the channel's last marker, and not before the
       channel's last trigger
   * - trigger beyond the bound (once)
     - in the interval before that
   * - lost channel marker, lost master marker (once each)
     - as for the marker, which then never arrives

Three triggers are sent in a run, on either channel. Markers keep coming
without end. Because the core's work (slope, drain, insert, release) takes
far less than one marker interval, a marker is not sent while work that was
already pending after the previous marker is still pending.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - property
     - how it is checked
   * - released records are in master-time order
     - at each release, no record still in the core (open, closed, in
       flight or in the heap) is earlier than the released one, and no
       record reaches the heap below the watermark. Together with the
       watermark never moving back, this covers records still to come.
   * - no record is lost or duplicated
     - each waiting record is held exactly once, in its channel's open or
       closed list, on the path to the heap, or in the heap
   * - every trigger is released or counted in exactly one drop counter
     - a trigger ends exactly once, by a release or by one drop, and no
       trigger is held without end (next row)
   * - no deadlock
     - no state without a move, and no record held past the window while
       markers keep coming, which bounds the time to its release or drop
   * - the watermark never moves back
     - asserted at every update
   * - comparisons inside the window
     - asserted at every comparison and table read of the core
   * - tables read only when written
     - a master time is read only for an index that has arrived and was not
       lost, and pairing never gives a channel marker another index than
       its own
   * - dead time sees each channel in order
     - a record enters the path to the heap only when no earlier record of
       its channel still waits in a list, unless the channel sent a trigger
       beyond the bound
   * - unexpected messages
     - a channel marker while an acquisition waits for its master marker is
       an error

Left out
~~~~~~~~

* Dead time. The order check above stands in for it.
* Enable and disable. A disable ends lock as a lost marker does, so its
  effect on the watermark is argued from the lost-marker cases, not checked.
* Interval validity. All intervals have the same length, and an invalid
  interval ends lock as a skipped marker does.
* Pool capacity (``DROP_POOL``), the input FIFO and its reserve for
  markers, framing, the output FIFO and its blocking during a link reset,
  resets, and the depth of the marker and master-time tables.
* The arithmetic of interpolation and the cycle timing of the core.

Decisions of the writer
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - question
     - decision
   * - abstraction of time
     - relative values with a window of six intervals, as above. At five
       intervals a legal case was flagged: after a master marker out of
       sequence a late trigger waits in the heap until the next master
       marker, five intervals after its own time.
   * - speed of the core against markers
     - work pending after a marker is done before the next marker. Without
       this the model lets a divider fall behind by several intervals,
       which the hardware cannot do.
   * - size
     - three triggers and a heap of two records, so that an insert meets a
       full heap, a late trigger meets a waiting list, and a release meets
       an insert. With four triggers an earlier version of the model passed
       35 million states in ten minutes without finishing.
   * - watermark term of a trigger whose master time is not yet computed
     - ``M[k]`` of its interval, which bounds its master time from below
   * - liveness
     - the bounded check above replaces rumur's liveness pass, which proved
       about 3,500 states a second here and would take far longer than the
       five minutes allowed
   * - order into dead time
     - checked as arrival order, which equals local-time order for a
       conforming sender and needs no stored time

The specification left the following open or stated them in a way that the
model refuted. The model now uses the rule in the right column, and each is
a proposed change to the specification.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - case
     - as the specification stood
     - rule in the model
   * - C1
     - a channel marker whose pulse number gives neither ``Km`` nor
       ``Km + 1`` has no outcome
     - it is ignored, and its channel starts the acquisition again (a
       locked channel loses lock)
   * - C2
     - during acquisition, a channel marker other than ``k0 + 1`` has no
       outcome
     - it starts the acquisition again as marker ``k0``
   * - C3
     - after a master marker out of sequence, an acquisition waiting for
       master marker ``k0 + 1`` waits for good
     - a master marker out of sequence starts every acquisition again
   * - C4
     - the watermark counts the waiting triggers of locked channels only
     - the waiting triggers of every channel count, locked or not
   * - C5
     - the order of a channel's triggers among themselves is not required
     - a channel's triggers are sent in local-time order among themselves
   * - C6
     - at a loss of lock, triggers of an interval closed by its channel
       marker keep waiting for a master marker that may never come
     - they are dropped and counted in ``DROP_FLUSH``
   * - C7
     - while no channel is locked the watermark keeps its value for any
       length of time
     - the watermark also takes ``M[Km - 1]``, the master time of the
       master marker before the latest one

Results
~~~~~~~

Each run used two threads. The runs marked "without" are the model with one
of the rules above taken back, as the specification stood.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 10 28

   * - run
     - states
     - rules fired
     - time
     - result
   * - message model
     - 4,414,596
     - 12,252,911
     - 106 s
     - no error
   * - without C1
     - 964
     - 2,283
     - 0.02 s
     - channel marker pairs with neither index
   * - without C2
     - 11,528
     - 43,615
     - 0.2 s
     - acquisition meets a marker other than ``k0 + 1``
   * - without C3
     - 4,999
     - 17,396
     - 0.1 s
     - channel marker while the acquisition waits for its master marker
   * - without C4
     - 273,100
     - 852,645
     - 6 s
     - record below the watermark at the heap
   * - without C5, order into dead time checked by local time
     - 182,435
     - 659,527
     - 4 s
     - channel order broken before dead time
   * - without C6
     - 2,162,296
     - 6,024,619
     - 46 s
     - a waiting trigger ages out of the window
   * - without C7
     - 284,117
     - 882,622
     - 6 s
     - lock check compares outside the window
   * - inserts held back to pair (the plan)
     - 742,168
     - 2,150,927
     - 14 s
     - deadlock

Counterexamples as tests
~~~~~~~~~~~~~~~~~~~~~~~~

In every scenario master marker ``k`` carries pulse ``k`` modulo 4 and
master time 10,000·\ ``k``, and channel marker ``k`` carries the same pulse
and local count 10,000·\ ``k``, so a trigger's master time equals its local
time. Dead times are 0 unless stated. "Both locked at 1" stands for master
marker 0, channel markers 0, master marker 1, channel markers 1, after which
both channels are locked with ``K = 1``.

C1, channel marker that pairs with neither index:

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - step
     - records
     - expected
   * - 1
     - channel 0 locked at 1 (master marker 0, channel 0 marker 0, master
       marker 1, channel 0 marker 1)
     - ``LOCK_STATUS`` bit 0 set
   * - 2
     - channel 0 marker, pulse 2, local 20,000
     - paired with index 2, ahead of its master marker
   * - 3
     - trigger, channel 0, local 25,000
     - waits in the open list
   * - 4
     - master marker 2 is not sent; channel 0 marker, pulse 3, local 30,000
     - pairs with neither 1 nor 2 and is ignored. Channel 0 loses lock
       (``LOCK_LOSSES`` 1) and the trigger is dropped (``DROP_FLUSH`` 1).
   * - 5
     - master marker, pulse 3, time 30,000
     - ``MASTER_ERRORS`` 1
   * - 6
     - channel 0 marker 4, master marker 4, channel 0 marker 5, master
       marker 5
     - channel 0 locked again at master marker 5
   * - 7
     - trigger, channel 0, local 55,000, then markers 6 and 7 of channel 0
       and the master
     - released with master time 55,000 (``SEGMENTS_OUT`` 1)

C2, acquisition after a lost channel marker:

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - step
     - records
     - expected
   * - 1
     - master marker 0, channel 1 marker 0
     - acquisition from marker 0
   * - 2
     - channel 1 marker 1 is not sent; master marker 1
     -
   * - 3
     - channel 1 marker, pulse 2, local 20,000
     - marker 2 is not ``k0 + 1`` and starts the acquisition again
   * - 4
     - master marker 2, channel 1 marker 3, master marker 3
     - channel 1 locks at master marker 3, ``LOCK_LOSSES`` 0
   * - 5
     - trigger, channel 1, local 35,000, then markers 4 and 5
     - released with master time 35,000

C3, acquisition waiting for a lost master marker:

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - step
     - records
     - expected
   * - 1
     - master marker 0, channel 0 marker 0, channel 0 marker 1
     - interval 0 closed on the channel side, the check waits for master
       marker 1
   * - 2
     - master marker 1 is not sent; master marker, pulse 2, time 20,000
     - ``MASTER_ERRORS`` 1, and the waiting acquisition is dropped
   * - 3
     - channel 0 marker, pulse 2, local 20,000
     - acquisition from marker 2
   * - 4
     - master marker 3, channel 0 marker 3
     - channel 0 locks at its marker 3, ``LOCK_LOSSES`` 0
   * - 5
     - trigger, channel 0, local 35,000, then markers 4 and 5
     - released with master time 35,000

C4, trigger of a channel that has just lost lock (both channels locked at
1 first):

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - step
     - records
     - expected
   * - 1
     - master marker 2, channel 0 marker 2
     - watermark ``M[0]`` = 0, from channel 1
   * - 2
     - channel 1 marker 2 is not sent; trigger, channel 1, local 5,000,
       and directly behind it channel 1 marker, pulse 3, local 30,000
     - the trigger is late (interval 0) and takes the direct path. The
       marker ends the lock of channel 1 (``LOCK_LOSSES`` 1).
   * - 3
     - master marker 3 and channel 0 marker 3
     - the trigger is released first, with master time 5,000, and
       ``DROP_BELOW_WATERMARK`` stays 0. As the specification stood,
       channel 1 left the watermark, which rose to 10,000, and the trigger
       was dropped below it.

A write of ``CHANNEL_ENABLE`` that disables channel 1 in place of the
marker of step 2 gives the same case with conforming input. The trigger is
on its way to the heap for about 11 cycles, so the marker must follow it
directly.

C5, late trigger earlier than a trigger sent before it (channel 0 locked
at 1, its ``DEAD_TIME`` 5,000):

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - step
     - records
     - expected
   * - 1
     - trigger a, channel 0, local 15,000
     - waits in the open list
   * - 2
     - master marker 2, channel 0 marker 2
     - a drains and is accepted by dead time
   * - 3
     - trigger b, channel 0, local 12,000
     - late (interval 1). Dead time sees b after a, the difference is
       negative, b is accepted as well and ``last`` moves back to 12,000.
       In local-time order a would have been dropped.

This input is now not conforming. The test takes its conforming form: a at
local 12,000 before marker 2 and b at 15,000 after it, so that b is dropped
(``DROP_DEAD_TIME`` 1), once with b arriving while a still waits for its
slope and once after a has drained.

C6, waiting trigger whose master marker is lost (channel 0 locked at 1):

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - step
     - records
     - expected
   * - 1
     - trigger, channel 0, local 15,000, then channel 0 marker 2 ahead of
       master marker 2
     - the trigger moves to the closed list, and its slope needs master
       marker 2
   * - 2
     - master marker 2 is not sent; channel 0 marker, pulse 3, local
       30,000
     - loss of lock as in C1, and the trigger is dropped (``DROP_FLUSH``
       1)
   * - 3
     - master marker, pulse 3, markers 4 and 5 of channel 0 and the master,
       a trigger at local 55,000, then markers 6 and 7
     - ``MASTER_ERRORS`` 1. The trigger at 55,000 is released, and
       ``TRIGGERS_IN`` equals ``SEGMENTS_OUT`` plus the drops. As the
       specification stood, the first trigger waited without end, and with
       the watermark of C4 it held the watermark at 10,000, so nothing was
       released again.

C7, watermark left behind while no channel is locked. The model reached it
with a master marker out of sequence and a lost channel marker, which kept
both channels unlocked for six intervals. On the chip the window is
2\ :sup:`39` ticks:

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - step
     - records
     - expected
   * - 1
     - channel 0 locked, triggers released
     - the watermark follows ``M[K-1]``
   * - 2
     - ``CHANNEL_ENABLE`` written 0, then master markers whose times move
       on in four jumps of 2\ :sup:`38` ticks, then regular master markers
     - no channel is locked
   * - 3
     - ``CHANNEL_ENABLE`` written 1, channel 0 markers and master markers
       ``k0`` and ``k0 + 1``
     - channel 0 locks at marker ``k0 + 1``. As the specification stood,
       ``M[k0]`` lay more than 2\ :sup:`39` ticks after the kept
       watermark, looked earlier than it, and every lock was refused until
       the master time wrapped again.
   * - 4
     - a trigger of channel 0, then two more markers
     - released

P, the plan's rule that held an insert back to pair with a release
(channel 1 locked with latest marker ``K``):

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - step
     - records
     - expected
   * - 1
     - two triggers of channel 1 at local ``L[K-1]``, sent after marker
       ``K`` (at the lateness bound)
     - the first is inserted and held, because it is not before the
       watermark ``M[K-1]``
   * - 2
     - markers ``K + 1`` and ``K + 2`` of channel 1 and the master
     - the second is inserted alone, and both are released once the
       watermark passes ``M[K-1]``. Under the plan's rule the second waited
       to pair with a release while the heap was not empty, but it held the
       watermark at its own time, so the root never became releasable and
       no slot ran again (deadlock).

Heap pipeline model
-------------------

The heap pipeline model follows three heap levels (seven nodes) cycle by
cycle with the three-cycle level schedule and forwarding.

Running the models
------------------

``make model`` runs both models outside CI. Each model is translated by
rumur with deadlock detection on stuck states and two threads, and its C is
compiled with ``gcc -std=c11 -O2 -mcx16``. A model passes when the verifier
reports no error.
