Design review
=============

Before design work the plan was read against the requirements by reviewers
who had no part in writing it. Each reviewer worked concrete cases through
the plan step by step and reported only faults that could be shown with a
failing case. The plan was then changed. Rows R1 to R13 come from that
review, rows R14 to R19 from a second reading of the changed plan, and R20
and R21 from the testbench after design. R22 comes from a review of the
signed-off chip, and R23 to R25 from the review of the RTL change that R22
asked for, by one reviewer who had the requirements, the specification and
the change. R26 to R33 come from the review of the compact derivative's
floorplan (Floorplan, power and clocking, Compact derivative), by one
reviewer who had the requirements, the specification and that section. R34
to R41 come from the review of revision 2 (ECO chapter), by one reviewer who
had the requirements, the specification and the interface chapter with
revision 2 in them, and the plan of the ECO. R42 to R47 come from the
review of the mends of six defects found at the chip's pins (divider
queues, lock rule, pool drain, pause of the markers, register ring), by two
reviewers, one for the trigger path and one for the register ring, who had
the requirements, the specification, the interface and unit chapters and
the change.
Where a fix belongs in the specification, the specification was checked
for it. The last column names the testbench run (by its plusargs), model or
flow check that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With one heap operation every four cycles and one level every four
       cycles, a run of replaces down one path needs the results of several
       levels in the same cycle: six to nine compare and select stages, over
       9 ns against 8.47 ns. Stalling instead halves the rate.
     - critical
     - An operation moves down one level every three cycles (read, read,
       compare and write), so the operation behind trails by one cycle and
       takes the entry that the one ahead writes from a register. Each heap
       SRAM sees read, read, write and one idle cycle.
     - heap pipeline model (``make model``); heap unit testbench
       ``+test=spine``; sign-off slack of the routed chip at the slow
       corner with extracted wires (run record "Routed closure")
   * - R2
     - A watermark that counts only triggers already on chip lets a trigger
       arrive after records later than it were released. A trigger 25 us
       late is sent out of order.
     - critical
     - Lateness bound of one marker interval. The watermark stays at
       ``M[K-1]`` of each locked channel, and a trigger older than
       ``L[K-1]`` is dropped and counted in ``DROP_LATE``.
     - message model (late triggers at the bound and beyond); testbench
       ``+test=late``
   * - R3
     - If the watermark steps once an interval, inserts of interval ``k``
       can pair only with releases of interval ``k - 1``. Unequal counts
       per interval leave lone operations, about 4.13 cycles a segment, and
       the backlog grows.
     - critical
     - The watermark is taken record by record, so a release is ready in
       nearly every slot. The plan's further rule that holds an insert back
       to pair with a release was withdrawn (R14).
     - testbench ``+test=workload`` and ``+test=saturate``, each printing
       ``FIGURE core_cycles_per_segment`` (at most 4.0)
   * - R4
     - A channel that loses a marker keeps its waiting triggers. The
       watermark either stops and the heap fills, or passes them and they
       leave out of order after relock.
     - critical
     - A loss of lock drops and counts the channel's waiting triggers in
       ``DROP_FLUSH``, and the channel leaves the watermark until it locks
       again at or above it. The message model showed that the triggers
       that go on to the heap after the loss must still hold the watermark,
       and that a trigger whose master marker never comes must be dropped
       (Protocol models, C4 and C6). The specification carries both
       (Merge heap and release, Lock).
     - message model; testbench ``+test=lock`` (lost channel marker,
       disabled channel and master marker out of sequence, in a storm)
   * - R5
     - Fixed 64-entry queues: 65 triggers of one channel in one interval
       stall the input FIFO behind them, and the channel's next marker is
       lost with the overflow.
     - major
     - One pool of 1,024 entries kept as per-channel lists. A trigger that
       finds it full is dropped and counted in ``DROP_POOL``, and the input
       FIFO is never stalled on a trigger.
     - testbench ``+test=rates`` (100 triggers of one channel in one
       interval, the sustained rate on one board)
   * - R6
     - At full link load the input FIFO drops records of every type. A lost
       master marker stops all 16 channels, and lost channel markers drop
       lock.
     - major
     - The last two entries of the input FIFO are kept for markers, so
       overload drops and counts triggers only.
     - testbench ``+test=saturate`` (no marker lost, drops counted exactly)
   * - R7
     - A link reset released during beat 2 of a record makes ``link_rx``
       join beats across records, and it stays shifted for good.
     - major
     - The sender leaves a gap after at most eight records. ``link_rx``
       waits for a gap after reset and after a framing error, and a gap
       inside a record drops and counts it.
     - testbench ``+test=link_framing``
   * - R8
     - March C- leaves every heap vacancy count at 0, and a core reset in
       mid-traffic leaves stale valid records in the heap SRAMs.
     - major
     - The heap levels and the pool are initialized for 512 cycles after
       every core reset release and after BIST, and the input link waits for
       ``STATUS`` ready.
     - testbench ``+test=bist``, ``+test=reset_traffic`` and
       ``+test=reset_minimum``; heap unit testbench ``+test=init``; every
       run on the synthesized and final netlists from three random starts
       and from all ones (sign-off gatesim, run record "Whole sign-off
       runs")
   * - R9
     - At the 40-bit wrap an unsigned least of the channel bounds releases
       the channel past the wrap first, and the other channel's records
       follow out of order.
     - major
     - Every comparison of timestamps and marker indices uses the sign of
       the difference in the field's width.
     - every testbench run (local counters start below 2\ :sup:`40` and
       cross it), heap unit testbench (times cross the wrap); message model
       (window check on every comparison). The model found that the
       watermark leaves the window while no channel is locked (Protocol
       models, C7), and the watermark now follows ``M[Km-1]`` then (Merge
       heap and release).
   * - R10
     - Metal1 rails fed from Metal5 straps: both run horizontally, so most
       rows stay unconnected, and the heap's vertical loop wires cannot use
       Metal5.
     - major
     - Vertical TopMetal1 straps feed the rails through via stacks, and
       Metal5 straps run only over the SRAMs. Only the level 7 stage crosses
       an SRAM, on tracks that the straps leave free.
     - power grid stage (run record "Supply pads joined to the core
       ring"); sign-off grid and drop checks and the project's supply check
       at 1.25 times the BIST power (run record "Peak power and supply")
   * - R11
     - A pad ring of 180 um a side leaves a 1.93 mm core in a 2.6 mm die,
       60% utilization against the planned 53%.
     - major
     - The die is the core plus 340 um a side (seal ring, bond pad, IO cell,
       core ring).
     - floorplan stage; placed floorplan check (utilization, keep-outs, pad
       sides)
   * - R12
     - Sign-off power taken from the storm alone, while BIST on all SRAMs
       draws more. A grid that passes on the storm would drop about 2.6%
       under BIST.
     - major
     - Both runs are measured on the final netlist, and sign-off uses the
       worse.
     - power of both runs on the final netlist and the supply check (run
       record "Peak power and supply"): BIST 136.9 mW, the storm 174.9 mW
       of which 67.4 mW in the output pads; BIST drops more on the core
       supply and is sign-off's workload
   * - R13
     - The locked ceiling of 64,000 cells lets a netlist of 90,000 cells
       pass the size check.
     - major
     - At first no change, the ceiling allowing for the spread of synthesis
       results. At RTL freeze the planned size was corrected to 94,000
       cells, the frozen RTL's synthesis, and locked in place of the
       ceiling.
     - synthesis summary (cell count) and the count by unit (run record
       "Cell counts by unit and the heap sizing parameter")
   * - R14
     - An insert held back to pair with a release deadlocks the heap when
       that insert holds the watermark below the root. Held for the plan.
     - critical
     - An insert is never held back. The specification carries this
       (Merge heap and release).
     - message model (liveness, inserts never wait); testbench
       ``+test=rates`` (a trigger at the bound holds the watermark below the
       root of a full heap)
   * - R15
     - Nothing identified which master marker a channel marker belonged to,
       so a channel marker late by a whole interval was paired with the
       wrong one. Held for the plan.
     - critical
     - Markers carry a 2-bit pulse number, and a channel marker is paired
       with ``Km`` or ``Km + 1``. The message model fixed what a marker
       that matches neither does and what an acquisition does after a
       master marker out of sequence (Protocol models, C1 to C3), and the
       specification carries both (Pairing channel markers, Lock).
     - message model; testbench ``+test=lock``
   * - R16
     - A reset of one domain changed signals that a running domain sampled,
       asynchronously to it. Held for the plan.
     - major
     - A running domain synchronizes the assertion of a foreign reset,
       blocks its side of the crossing, clears it, and unblocks after the
       release. The specification carries this (Resets).
     - testbench ``+test=reset_minimum`` and ``+test=reset_traffic``;
       clock-domain crossing check in sign-off
   * - R17
     - A channel quiet for more than 2\ :sup:`39` ticks (about nine
       minutes) had its next trigger dropped by dead time, because the
       modular difference to ``last`` looked small. Held for the plan.
     - major
     - A per-channel dead-time flag, cleared once the watermark passes
       ``last + DT``. The specification carries this (Dead time).
     - testbench ``+test=dead_time`` (a channel quiet for
       2\ :sup:`40` + 500 ticks)
   * - R18
     - A late trigger took the direct path past triggers of its channel
       that still waited for their slope, so dead time saw the channel out
       of order. Held for the plan.
     - major
     - Open and closed lists per channel, and a late trigger is appended to
       the closed list unless the list is empty and its slope is stored.
       The specification carries this (Order within a channel). The message
       model found that the order holds only if a channel's triggers are
       sent in local-time order among themselves (Protocol models, C5),
       which the specification does not yet require.
     - message model (arrival order into dead time); testbench
       ``+test=late``
   * - R19
     - A mispredicted marker search took 15 cycles against the 13 stated.
       Held for the plan.
     - major
     - The marker table and the master-time table are read in the same
       cycle and the check reuses the subtraction ``t - L[k]``: 11 cycles
       on a hit, 13 with a correction. The specification carries the bound.
       The trigger path finds the interval exactly at decode, so no
       correction is needed and the bound is 11 cycles.
     - assertion ``direct_latency`` and the trigger path unit testbench
       (11 cycles)
   * - R20
     - Found by the testbench after design. The pool drained the closed
       lists round robin, so with unequal counts per channel the densest
       channel fell behind in master time and held the watermark. Releases
       stopped for 20 to 72 cycles at a time while inserts went on alone,
       and the storm read 4.005 to 4.080 cycles a segment.
     - major
     - The pool serves the channel with the earliest watermark bound, and
       a locked channel whose only waiting triggers are in its open list is
       bounded by ``M[K]``. The specification carries both (Order within a
       channel, Merge heap and release). Full link load reads 4.000. The
       storm read 4.010 to 4.051 at seeds 1 to 3 after this change, partly
       because its light intervals left the heap waiting for the sender
       (Verification, Workload stimulus) and partly for the cause in R21.
     - testbench ``+test=workload`` (seeds 1 to 3) and ``+test=saturate``
   * - R21
     - Found by the testbench after R20, with a storm that keeps the
       accepted load above the heap's rate. At the start of each marker
       interval the watermark stays at ``M[K-1]`` until every channel has
       had a record of the new interval taken. The earliest-bound drain left
       almost no releasable record in the heap then, so those inserts went
       alone, and the storm read 4.004 to 4.005 cycles a segment where a
       chip that loses no slot reads 4.000.
     - major
     - A ready insert goes alone while the heap holds fewer than 64
       records, so records are kept in hand for the interval starts. A
       release is held back only in a slot that an insert takes. The
       specification carries this (Merge heap and release).
     - testbench ``+test=workload`` (4.000 at seeds 1 to 6, against an
       ideal figure of 4.000) and ``+test=saturate`` (4.000); heap unit
       testbench
   * - R22
     - Found by a review of the signed-off chip. Every clock gate's test
       enable was ``test_mode``, so in capture every gate was open and every
       gated register loaded its D input on each pulse. No capture observed
       a gate's enable logic, and capture was not the functional behaviour.
     - major
     - The test enable is the shift enable (``test_mode & scan_en``), the
       net of the scan flops' enable: gates are open in shift and follow
       their own enables in capture. This is an RTL change after freeze,
       with this row as its reason (Specification, RTL freeze and outline).
     - scan capture check on the final netlist, which fails with the gates'
       test enable tied to ``test_mode``; whole sign-off run (run record
       "Release 1.0")
   * - R23
     - Found by the review of R22. The specification's modes table still
       gave capture as in shift, with the gates forced on: with
       ``in_valid`` low (no accept) a capture pulse of ``core_clk`` leaves
       ``last[3]`` of the dead-time state unchanged, where the table
       implied it loads.
     - major
     - The modes table, the unit and interface chapters, the floorplan
       chapter and the constraints' comments give the new test enable.
     - the specification's modes table; scan capture check (held and
       loaded gated registers)
   * - R24
     - Found by the review of R22. ``scan_en`` was held by case analysis in
       every mode, so the path from its pad to the gates' test enable and
       the flops' scan enable was timed nowhere, though it now changes
       twice a pattern and the gate's enable is the tightest endpoint.
     - minor
     - Shift leaves ``scan_en`` free, so setup and hold of every path from
       it are timed, and the specification gives the tester's timing of
       ``scan_en``. The path to the scan outputs has two tester cycles by a
       named exception, which the scan capture check asserts.
     - sign-off slack in shift (run record "Scan enable timed in shift");
       the scan capture check's strobe assertion
   * - R25
     - Found by the review of R22. No bench saw the change: every bench
       holds ``test_mode`` or ``scan_en`` low, and the shift check holds both
       high from the start, so reverting it passed every test.
     - minor
     - A gate-level scan capture check on the final netlist, against the
       netlist without scan as reference, and a bad twin with the gates'
       test enable tied to ``test_mode``, which it fails.
     - scan capture check (``make check-scan-capture``) and its bad twin
   * - R26
     - Derivative. With the east pads 90 um apart, ``link_out_valid`` still
       faced the halo of heap level 9 (pad 1,651 to 1,731 um, halo from
       1,647 um), and its launch region slid down past bit 7's region to
       60 or 121 um from its pad, depending on the order in which the
       query returned the pads.
     - minor
     - The ten link pads stand 88 um apart, the regions are laid out in a
       fixed order (east from south, then south from east), and the
       placement log gives each region's offset from its pad.
       ``link_out_valid``'s region is 45 um below its pad's middle.
     - placement stage log of the derivative (run record "Compact
       derivative")
   * - R27
     - Derivative. The section quoted the bond pad's distance to the
       reserve (206 um). The IO cells stand 200.8 um (east) and 200.4 um
       (south) from it, so the 200 um rule holds by less than 1 um.
     - minor
     - The section quotes the IO cells' distances. The floorplan check
       measures every pad's distance to the reserve on the placed
       derivative.
     - floorplan check and its bad twin (a pad in the keep-out)
   * - R28
     - Derivative. The SRAM places in the section (level 9 from 1,648 um,
       the east column 1,008 um above the reserve, 595 um between master
       times and pending A) seemed one row off against the reviewer's
       count from the SRAM heights.
     - minor
     - None. The macro stage prints level 9 at 1,648.08 um and master
       times at 1,470.42 um, and the figures follow from those. The
       section says that they are the macro stage's.
     - macro stage log of the derivative
   * - R29
     - Derivative. The rail and via densities were scaled by 1.24, the
       ratio of free core areas, but the SRAM area is fixed, so the cells
       stand 1.32 times denser. The worst rail becomes about 53% of the
       DC limit, not 49%.
     - minor
     - The section scales by 1.32. The figure is measured on the
       derivative.
     - supply check of the derivative at three corners
   * - R30
     - Derivative. Straps and ring were left out of the density table.
       Sized by the plan's rule (half the core current on one ring side),
       126 mA would load a 4.9 um TopMetal1 ring to 86% of its limit.
     - minor
     - The section gives the released chip's measured strap and ring
       densities (at most 11.2%) and the expected figures. The ring takes
       each pad's current near the pad, so the rule's half-core current
       does not occur.
     - supply check of the derivative at three corners
   * - R31
     - Derivative. Packing all 14 east pads at 90 um moved the east VDD
       pad from 79% to 65% up the core, 597 um from the east heap strip
       that draws most at peak, where the drop was only argued, not
       measured.
     - minor
     - Only the ten link pads are packed. The four supply pads spread
       over the rest of the edge (VDD at 1,825 um), and the drop is
       measured on the derivative's own grid.
     - supply check of the derivative at three corners
   * - R32
     - Derivative. The section said that the one-cycle loops keep their
       geometry, while its table shows their wires changing by -59% to
       +72%, and it rested the loops' margin on one placement with ideal
       clocks. It also left the derivative's utilization unstated.
     - minor
     - The section says that the logic is placed afresh and points to the
       routed slack, and states that the die is the derivative's only area
       limit with a floorplan target of 65%.
     - routed timing of the derivative (slow and fast, every mode)
   * - R33
     - Both chips. The output pads' Liberty limit is 2.63 pF, and the board
       loads them with 10 pF, about 4.1 ns of pad delay.
     - minor
     - None. The pad pins are listed as macro pins in the sign-off
       configuration with that reason, their delay tables reach 30 pF, and
       the 4.1 ns of pad delay is inside the timed paths and the measured
       output window.
     - sign-off electrical check; output link window (both chips)
   * - R34
     - Revision 2. The new flops were to follow the nearest scan flop of any
       kind. The ring side's response flops stand beside the register file,
       so a ring_clk flop could have been chosen, putting 16 core_clk flops
       into chain 7 with no lockup latch.
     - major
     - The insertion point is a flop clocked from the same ``core_clk``
       leaves as the new flops, not a synchronizer stage, whose output feeds
       one scan input. The chosen one is
       ``u_watermark.taken_time[27]`` on chain 2.
     - scan shift check on the final netlist of revision 2, and sign-off
       hold timing in shift
   * - R35
     - Revision 2. Each new flop adds a sink to a ``core_clk`` leaf, so the
       leaf's other sinks see more clock delay, which can take an endpoint
       with little hold or setup slack negative. Repair holds every start
       cell and could not mend it.
     - major
     - Measured at the 31 start sinks of the seven touched leaves: 30 to 58
       ps later at the slow corner and 12 to 24 ps at the fast one.
       Sign-off timing covers every endpoint at both corners on the
       extracted layout. Were an endpoint to fail, its data net would be
       opened to repair.
     - sign-off slack and clocks checks of revision 2; run record
       "Revision 2 by ECO"
   * - R36
     - Revision 2. The goals of at most 900 cells added and 650 removed
       seemed tight against 133 synthesis buffers left out of the copy and
       long wires that repair buffers again.
     - minor
     - None to the goals. The stage that copied whole cones gave 826 cells
       added and 531 removed, within them, but 2,392 nets routed again. It
       now keeps the old multiplexer's unchanged logic: 300 cells added, 159
       removed, 907 nets.
     - sign-off goals check of revision 2
   * - R37
     - Revision 2. Chain 2 grows from 2,517 to 2,533 flops, which a tester
       sees, while the chapters said the revisions differ only in the
       register map.
     - minor
     - The specification, interface chapter and integration notes give the
       chain lengths of each revision.
     - scan shift check of revision 2 with its chain list
   * - R38
     - Revision 2. The plan gave no priority between a loss and a clear, and
       did not say which cycle is the loss's, so model and testbench could
       disagree for a clear one cycle after the loss.
     - minor
     - The flag's next state is stated (a loss wins), and the interface
       chapter defines the loss's cycle as the one at whose end the flag is
       set, two cycles before ``LOCK_LOSSES`` counts it.
     - testbench run ``+test=lock_lost``; mutants of the patched RTL
   * - R39
     - Revision 2. A clear whose answer is lost on the ring and is sent again
       clears a loss that came between the two, which ``LOCK_LOSSES``
       counts and ``LOCK_LOST`` never shows.
     - minor
     - The interface chapter tells firmware not to send a lost clear again,
       and to read the register and clear only what it read.
     - none in the chip; a rule for firmware
   * - R40
     - Revision 2. The plan did not name its start database, and release
       1.1 holds two layouts of revision 1.
     - minor
     - The ECO chapter names the released chip (full-size die) as built by
       make from the repository, and keeps the compact derivative at
       revision 1.
     - sign-off frozen check of revision 2 against that start
   * - R41
     - Revision 2. The list of changed registers leaves out the flop after
       the insertion point, whose scan input changes, and the repair's modes
       were not stated, so the new scan links might get no hold repair.
     - minor
     - The functional comparison of sign-off holds ``scan_en`` low, where
       that flop does not change. Repair fixes hold in scan shift, as in the
       base flow, and the new scan links are timed there.
     - sign-off equiv and slack checks of revision 2; scan shift check
   * - R42
     - A pause of the markers of 2\ :sup:`39` ticks or more with one locked
       channel quiet, so that records of the last interval stay in the heap.
       The watermark took the first result after a master marker whatever
       its order, so it could jump past those records without releasing
       them: when the first master marker after the pause is out of
       sequence, when the channel markers come late after it (about 70 of
       200 records), or when the quiet channel's first marker is lost. They
       then read as after the watermark and would leave minutes later, out
       of order.
     - major
     - A master length of 2\ :sup:`38` or more opens a pause step: every
       locked channel loses lock, the watermark takes the last master time
       before the pause, the heap drains, no channel locks until it is
       empty, and then the watermark takes the latest master time. Outside a
       step the watermark never moves back (Specification, Pause of the
       markers). 3 flops.
     - testbench ``+test=lock`` (three pause rounds with a quiet channel)
   * - R43
     - After such a pause a dead-time flag set before it was never cleared,
       so a trigger 2\ :sup:`40` + 500 ticks after its channel's last
       accepted one was dropped by dead time, the case of R17.
     - minor
     - Every dead-time flag is cleared when a pause step closes.
     - testbench ``+test=dead_time``
   * - R44
     - The interface chapter described ``DROP_LATE`` as triggers older than
       the lateness bound, while a channel that locks without a late
       interval also counts triggers within the bound there.
     - minor
     - The register table names both cases.
     - testbench ``+test=lock`` (a lock without a late interval)
   * - R45
     - ``core_clk`` stopped before a write for the chip and started again
       between about 55.7 and 58.8 ``ring_clk`` cycles after the start
       bit. The core found the request's open flag still set and made the
       write, but its acknowledge reached the ring after the last decision,
       so the frame left with status ``10``.
     - major
     - The flag closes at the 55th cycle, four before the answer is due, so
       an access made with the flag open is always acknowledged in time.
       The core returns whether it made the access, and the ring answers
       ``10`` for an access that found the flag closed. Only a clock that
       stops in the two core cycles before an access remains (Interface,
       Register ring). 2 flops.
     - testbench ``+test=ring`` (restart swept across the frame, stop at each
       core edge after the decision); ring unit bench
   * - R46
     - ``ring_rst_n`` pulsed while ``core_clk`` was stopped in the middle of
       an access. The stopped core never saw the reset, so after it a
       refused write was made when the clock ran again, or a read could be
       answered ``01`` with another register's value.
     - minor
     - The ring reset clears the core's side of the handshake asynchronously
       and is released through a ``core_clk`` reset synchronizer behind the
       reset wrapper. A ring reset asserted in the core cycle of an access
       may or may not let that access complete, as for any reset asserted
       asynchronously. The link FIFOs have the same limit, and the
       specification asks a link reset made while ``core_clk`` is stopped
       to be joined by a core reset.
     - testbench ``+test=ring`` (both handshake parities, every cycle of the
       handshake); ring unit bench
   * - R47
     - The specification said that frames refused while ``core_clk`` is
       stopped are never carried out, while the interface chapter allowed a
       window of two core cycles before an access.
     - minor
     - The specification points to the interface chapter's window.
     - testbench ``+test=ring`` (stop at each core edge after the decision)
