Interfaces, register ring and memory BIST
=========================================

These units connect the core to the outside: the two link FIFOs and their
framers, the register ring and the register file, the memory BIST engine and
the start-up control. The core module ``minorca_core`` instantiates them
together with the trigger path and the merge heap, one reset synchronizer a
domain and the eight scan output multiplexers.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - module
     - domain
     - content
   * - ``link_rx``
     - link
     - input registers, framing, input FIFO write, ``FRAMING_ERRORS`` and
       ``DROP_OVERFLOW`` as Gray counters
   * - ``async_fifo``
     - both
     - 16 words, Gray pointers, used for the input (48 bits) and the output
       (44 bits) link
   * - ``link_tx``
     - link
     - output FIFO read, three beats a record, gaps
   * - ``reg_ring``
     - ring
     - frame receive and send, hop and status, ring side of the handshake,
       ``bist_done`` and ``bist_fail``
   * - ``reg_file``
     - core
     - core side of the handshake, registers, counters
   * - ``mbist``
     - core
     - March C- on the broadcast BIST bus, fail flags
   * - ``core_control``
     - core
     - BIST start, initialization start, ready
   * - ``gray_counter``
     - any
     - Gray-coded event counter

Resets and crossings
--------------------

Each domain has one ``reset_sync`` (``u_core_reset``, ``u_link_reset``,
``u_ring_reset``), and its output is the only reset of that domain's
registers, apart from the core side of the ring handshake (Register file).
The other domains read that output as data through a ``sync_bit``
that has no reset of its own, so a domain that leaves its own reset already
knows whether its neighbour is running. Every crossing is built from these
reset-state synchronizers, Gray pointers or toggles through ``sync_bit``, and
data that is held while a synchronized qualifier says it is valid.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - crossing
     - direction
     - structure
   * - FIFO write pointer
     - to read side
     - five Gray bits, each through ``sync_bit``, then one more register
   * - FIFO read pointer
     - to write side
     - the same
   * - FIFO words
     - to read side
     - 16 word registers in the write domain, read through a multiplexer
       selected by the read pointer and qualified by the synchronized write
       pointer
   * - reset state of the other side
     - both
     - ``sync_bit`` without reset, one in each FIFO side and in ``reg_ring``
   * - ring reset
     - ring to core
     - asynchronous clear of the core side of the handshake, released
       through ``reset_sync`` ``u_handshake_reset`` on ``core_clk``
   * - core ready
     - core to link
     - ``sync_bit`` without reset in ``link_rx``
   * - ``bist_en`` pin
     - to core and link
     - ``sync_bit`` without reset in ``core_control`` and ``link_rx``
   * - ring request toggle
     - ring to core
     - ``sync_bit``, then one more register
   * - ring request open flag
     - ring to core
     - ``sync_bit``, read at the access
   * - request fields (write, address, data)
     - ring to core
     - 41-bit request register in ``reg_ring``, held from the toggle to the
       acknowledge, captured when the synchronized toggle differs from the
       acknowledge
   * - acknowledge toggle
     - core to ring
     - ``sync_bit``, then one more register
   * - response (data, unknown, served)
     - core to ring
     - 34 bits held from the acknowledge to the next request, captured when
       the synchronized acknowledge matches the request
   * - ``FRAMING_ERRORS``, ``DROP_OVERFLOW``
     - link to core
     - 16-bit Gray counters, each bit through ``sync_bit``, decoded in the
       register read
   * - BIST done
     - core to ring
     - ``sync_bit``
   * - BIST fail
     - core to ring
     - held, sampled on the rise of the synchronized done

Pointers and toggles pass one register more than the reset state. A foreign
reset clears that side's pointer or toggle at the same instant as its reset
state, and with two stages against three the block is always in force in the
cycle before the cleared value can be seen, however the first stages resolve.
The extra register costs one cycle of FIFO latency and does not limit the
rate.

A running side handles a reset of the other side in three steps. It blocks
as soon as the synchronized reset state goes low: a FIFO write side reports a
fill of 16 and full, a read side reports empty, and the ring refuses. It then
clears its pointer or toggle in the next cycle and holds it cleared. It
unblocks when the other side's reset has been released and synchronized,
which is two or three of its own cycles after the other domain's reset
synchronizer releases.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - reset alone
     - core side
     - link side
     - ring side
   * - ``core_rst_n``
     - cleared
     - input FIFO write side full and cleared, ``link_rx`` out of step (core
       not ready), output FIFO read side empty and cleared, ``link_tx``
       finishes its record, may start one more and then idles
     - request toggle and open flag cleared, frames for the chip refused,
       ``bist_done`` and ``bist_fail`` fall
   * - ``link_rst_n``
     - input FIFO read side empty and cleared, output FIFO write side full
       and cleared, so the heap holds its records
     - cleared, counters cleared
     - none
   * - ``ring_rst_n``
     - handshake cleared at once, also with ``core_clk`` stopped
     - none
     - cleared, the frame in progress lost

The FIFO memory is written only while its write side is out of reset and
open. The write side keeps a one-cycle flag (``write_running``) for this, so
that a write enable during its own reset cannot change a word that the read
side may still be reading.

Input link
----------

``link_rx`` registers ``link_in_valid`` and ``link_in_data`` in input
registers beside the west pads, and frames the registered beats. The valid
input register resets to 1, so the first low valid that the framer can see
is the one sampled at the third rising edge after ``link_rst_n`` rises, as
the specification requires.

The framer accepts only while the synchronized core ready is high, the
synchronized ``bist_en`` is low and the input FIFO's write side is open.
Otherwise it is out of step and counts nothing.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - event at the framer
     - result
   * - not accepting
     - out of step, no count
   * - valid low
     - in step, beat and record count cleared; a framing error if one or two
       beats of a record were held
   * - valid high, out of step
     - beat discarded
   * - valid high, beat 0, eight records since the gap
     - framing error, out of step
   * - valid high, beat 2, type ``00``
     - framing error, record dropped
   * - valid high, beat 2, other type
     - record registered for the FIFO write in the next cycle

In the cycle after a record is complete it is written to the input FIFO if
there is room: a trigger needs a fill below 14, a marker a fill below 16, as
seen from the link side. Otherwise ``DROP_OVERFLOW`` counts it. At most one
framing error and one overflow can occur in a cycle, and records are at
least three cycles apart, so each Gray counter changes by one step at most
once a link cycle. The core samples them faster than that, and a register
read sees a value at most four core cycles old.

Output link
-----------

The output FIFO holds ``{channel, master time}`` (44 bits), and ``link_tx``
adds the constant type and reserved bits. A record leaves as three beats
straight from the FIFO head and a 32-bit hold register. ``link_tx`` starts a
record when the FIFO is not empty and fewer than eight records have gone
since the last gap, and otherwise sends a gap cycle with data 0, which also
clears the record count. Valid and data come straight from registers in the
link domain. ``link_out_clk`` is the ``link_clk`` net assigned to the output,
with no cell on the path.

Bits 7 to 0 pass through the scan output multiplexers ``u_scan_out_0`` to
``u_scan_out_7`` with ``shift_enable = test_mode & scan_en``.

The heap releases into the FIFO with a valid and ready handshake: a record is
taken in a cycle where ``release_valid`` and ``release_ready`` are both high,
and ``release_ready`` is the inverse of the FIFO's full flag in the same
cycle. ``SEGMENTS_OUT`` counts taken records. During a link reset the flag
stays high, and the heap must hold ``release_valid`` and its record.

FIFO
----

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - port
     - side
     - function
   * - ``write_enable``, ``write_data``
     - write
     - ignored while full
   * - ``write_full``
     - write
     - fill is 16, or blocked
   * - ``write_fill``
     - write
     - write pointer minus the synchronized read pointer, 16 while blocked
   * - ``write_open``
     - write
     - read side out of reset, as synchronized
   * - ``read_valid``, ``read_data``
     - read
     - head word, shown without a read
   * - ``read_enable``
     - read
     - takes the head word while valid
   * - ``read_open``
     - read
     - write side out of reset, as synchronized

A word written in link cycle ``n`` is valid at the read side after the
pointer's two synchronizer stages and one register, three to four read
cycles later. The fill seen by the write side lags reads by the same amount.

Register ring
-------------

The frame timer starts at the edge ``S`` that samples a start bit while the
receiver is idle. All times below count rising ``ring_clk`` edges from ``S``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - edge
     - action
   * - ``S``
     - start bit sampled, timer started
   * - ``S+1`` to ``S+51``
     - hop, write, address, data and status shifted into the frame register
   * - ``S+52``
     - decision: a served frame is left alone, a frame with hop not 0 has its
       hop decremented, a frame for this chip is refused if the core is in
       reset or has not acknowledged the previous request, otherwise the
       request register is loaded, the request toggle flips, and the open
       flag and the wait flag are set
   * - ``S+55``
     - the open flag of a request not yet answered is cleared
   * - ``S+56`` or ``S+57``
     - answer written into the frame register: status ``01`` or ``11``, and
       the read data for a read, or ``10`` if the core found the open flag
       cleared. Both flags are cleared
   * - ``S+59``
     - a request still awaited is given up: status ``10``, wait flag cleared
   * - ``S+60``
     - frame loaded into the output shift register, start bit on
       ``ring_out``
   * - ``S+61`` to ``S+111``
     - the remaining 51 bits on ``ring_out``

The start bit is launched by the edge 60 cycles after the edge that sampled
it, so the next chip samples it at ``S+61``. Start bits are looked for again
from ``S+61``, so frames 64 cycles apart never overlap in the receiver, and
the output shift register is free again at ``S+112``.

The core answers within six core cycles of the toggle (two or three to
synchronize, one register, one capture, one access), about 51 ns, so the
acknowledge is seen by ``S+56`` or ``S+57`` and the answer is in place three
cycles before the frame is sent. A write takes effect in the access cycle,
within one ring cycle of the decision. An answer comes later only when the
core's clock has stopped. A core reset ends the wait as soon as the ring
sees the reset.

The open flag closes at ``S+55``, four cycles before the last decision at
``S+59``. The core makes its access two core cycles after it samples the
flag, so an access made with the flag open comes no later than two core
cycles and the flag's crossing delay after ``S+55``. Its acknowledge is then
sampled at ``S+56`` and seen by ``S+59``. An acknowledge seen
between ``S+56`` and ``S+59`` can also belong to an access that found the flag
cleared, so the answer carries ``response_served`` and the ring sends ``10``
when it is low.

A request given up unanswered stays pending in the core until its clock runs
again. The core then acknowledges it without writing, because the open flag
that it reads at the access is low. Until that acknowledge arrives, the
decision refuses every frame for the chip, so the request register and the
toggle stay as they are. The request register has its own 41 bits because the
core can capture the fields long after the frame register has taken in the
next frame.

The frame register and the request register have no reset. The frame timer,
the request toggle, the open and wait flags and the output shift register do,
so ``ring_out`` is 0 from the reset until a frame is sent.

Register file
-------------

The core side of the handshake runs in three steps. The synchronized request
toggle differs from the acknowledge toggle (pending): the request fields are
captured. The next cycle (access): the register is read into the response
register or written, and the acknowledge toggle flips. The response data is
0 and ``response_unknown`` is set for an address outside the map, and a
write there changes nothing. A write is made only while the synchronized open
flag is high, and ``response_served`` returns that flag with the answer. The
flag passes one stage less than the request toggle, which the ring changes in
the same cycle, so the flag read with a request is never older than the
request.

The handshake registers (access, acknowledge toggle, ``response_served`` and
the request and flag synchronizers) are cleared by the core reset or the ring
reset, combined ahead of their own ``reset_sync`` (``u_handshake_reset``) on
``core_clk``. The ring reset therefore clears them at once, even with
``core_clk`` stopped, and they leave reset two core cycles after the later of
the two. In test mode the synchronizer's bypass takes the combined reset
straight from the pins. A core that was stopped in the middle of an access is
idle when the ring leaves its reset, so a request from before the reset is
never carried out and no later answer is taken for another request's.

The captured fields, the response and the writable registers run on a clock
gate whose enable is pending or access. The gate is also held open during
reset, so that a simulation that starts with the reset already low still
clears the gated registers. The counters and the handshake toggles run on
the free clock. Each event input is registered before its counter adds it,
so that the 32-bit adder has a whole cycle, and a count shows one cycle
after its event.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - counter
     - increment each core cycle
   * - ``SEGMENTS_OUT``
     - ``release_valid & release_ready``
   * - ``TRIGGERS_IN``, ``DROP_UNLOCKED``, ``DROP_LATE``, ``DROP_POOL``,
       ``DROP_DEAD_TIME``, ``MASTER_ERRORS``
     - one-bit event from the trigger path
   * - ``DROP_FLUSH``
     - ``count_drop_flush`` (0 to 1,024)
   * - ``LOCK_LOSSES``
     - ``count_lock_losses`` (0 to 16)
   * - ``DROP_HEAP_FULL``
     - heap ``drop_full``
   * - ``DROP_BELOW_WATERMARK``
     - heap ``drop_late``

``CHANNEL_ENABLE`` and the 16 ``DEAD_TIME`` registers drive the trigger path
directly (``dead_time[24c+23:24c]`` for channel ``c``). ``BIST_FAIL_FLAGS``
has 5 bits for the trigger path's SRAMs and one bit for each heap SRAM level,
11 bits with ``HEAP_FLOP_LEVELS`` at 4.

Memory BIST
-----------

``mbist`` drives one registered bus to every SRAM wrapper: ``bist_mode``,
``bist_enable``, ``bist_write``, ``bist_address``, ``bist_data`` and
``bist_check``. The bus must reach the wrappers without further registers,
because the check is timed against the wrapper's read data register.

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 22 22

   * - element
     - operations
     - addresses
     - cycles
     - ``bist_data``
   * - 0
     - w0
     - 0 up to 511
     - 512
     - 0
   * - 1
     - r0, w1
     - 0 up to 511
     - 1,024 + 3 drain
     - 0, 1
   * - 2
     - r1, w0
     - 0 up to 511
     - 1,024 + 3 drain
     - 1, 0
   * - 3
     - r0, w1
     - 511 down to 0
     - 1,024 + 3 drain
     - 0, 1
   * - 4
     - r1, w0
     - 511 down to 0
     - 1,024 + 3 drain
     - 1, 0
   * - 5
     - r0
     - 0 up to 511
     - 512 + 3 drain
     - 0

``bist_mode`` is high for 5,135 cycles, from the cycle after the start to the
end of the last drain. A read issued on the bus in cycle ``T`` is clocked
into the macro at the end of ``T``, reaches the wrapper's read data register
at the end of ``T+1``, and is compared in ``T+2``, when ``bist_check`` is
high. In an element with two operations ``T+2`` is again a read of the same
element, so ``bist_data`` carries the expected value, and the drain cycles
after each element hold the element's read value while the last reads are
compared. The wrappers compare against ``{64{bist_data}}`` and gate the
result with the address range of two cycles before. Each wrapper's error
sets its sticky flag in the cycle after the compare.

At the end, ``done`` and ``fail`` (any flag set) are registered together and
go to ``STATUS`` bits 1 and 2. The engine runs on a clock gate opened by the
start, the run and the reset, so it stops with its results held.

In the ring domain ``bist_done`` follows the synchronized done flag, and
``bist_fail`` samples the held ``fail`` in the cycle where the synchronized
flag first reads high. Both fall when the flag falls at a core reset, and a
ring reset clears both and samples them again.

Start-up
--------

``core_control`` reads the synchronized ``bist_en`` in its first cycle after
the core reset is released. The synchronizer has no reset and is settled
during the reset.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - state
     - output
     - next
   * - first
     - ``bist_start`` if ``bist_en``, else ``init_start``
     - BIST, or settle
   * - BIST
     - ``init_start`` in the cycle ``done`` is high
     - settle, on done
   * - settle
     - none
     - wait
   * - wait
     - ready when both ``init_busy`` are low
     - ready
   * - ready
     - ready
     - ready

``init_start`` is a one-cycle pulse taken straight from the state register.
The heap and the trigger path must raise ``init_busy`` no later than the
second cycle after the pulse and hold it until their initialization ends.
With the 512-cycle initialization, ``STATUS`` bit 0 and the ready signal to
``link_rx`` rise 516 core cycles after the rising edge of ``core_rst_n``
(two synchronizer cycles, the pulse, 512 busy cycles and the ready register),
within the 520 that the specification gives. With BIST the ready time is
5,652 cycles.

Choices where the specification is open
---------------------------------------

* The ring's 60 cycles run from the edge that samples the start bit to the
  edge that launches it on ``ring_out``. A receiver sampling on the rising
  edge sees the start bit 61 edges after the one at which it was sampled on
  ``ring_in``.
* A frame still waiting for the core's answer when it must be sent is
  answered with status ``10``, and its request is withdrawn rather than served
  late. The open flag read at the access was sampled two core cycles earlier,
  so a clock that stops within those two cycles lets the access through when
  it starts again. The interface chapter gives that window (Register ring).
* A start bit that arrives less than 61 cycles after the previous one is
  taken as part of the previous frame.
* Records completing within three link cycles of a core reset's assertion,
  before the link domain has seen it, may still be written to the input FIFO
  and are then lost with its contents.
* A register read within three core cycles of a ``link_rst_n`` assertion may
  return a link counter whose bits are partly cleared.
* The output FIFO holds 44 bits, and ``link_tx`` adds the constant bits of
  the segment record.

Unit benches
------------

The benches in ``tb/unit`` each print ``BENCH PASS`` on success and run with
their file lists from the project root. They use the kit's cell and SRAM
models.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bench
     - covers
   * - ``fifo_tb``
     - clocks at random ratios around 100 and 118 MHz, random write and read
       rates, fill never above 16, order and integrity of about 7,000 words,
       13 resets of one side or both with no stale or corrupt word after
       them
   * - ``framing_tb``
     - ``link_rx`` and the input FIFO against a beat-level model of the
       input framing: random bursts, gaps inside records, ninth records,
       type ``00``, the trigger reservation at 14 and the full FIFO, link
       resets with the first gap at edges 1 to 5 after release,
       ``bist_en``, a core that is not ready, a core reset, and the Gray
       counters stepping one bit at a time
   * - ``output_tb``
     - ``link_tx`` and the output FIFO: record format and order, eight
       records between gaps at full load, data 0 in gaps, idle output in
       both resets, a full write side during a link reset
   * - ``ring_tb``
     - ``reg_ring`` with ``reg_file``: the 60-cycle latency of every frame,
       hop decrement, frames passed unchanged, every register class,
       unknown addresses, writes to read-only registers, counters with
       multi-count increments, the Gray link counters, frames 64 cycles
       apart, refusal in a core reset, a core reset during a write request,
       a ring reset inside a frame, a frame at the third edge after a ring
       reset, cleared toggles, the served bit with ``core_clk`` restarted
       across the flag's closing, a ring reset with ``core_clk`` stopped in
       each cycle of a write's handshake, and the BIST pins
   * - ``bist_tb``
     - ``mbist`` and ``core_control`` with one wrapper of each size: no fail
       on good memories, a stuck bit found in each size and flagged on its
       own bit, the ready time with and without BIST, one initialization
       start
