Gate-level checks
=================

Four simulations of the chip's gate-level netlists stand beside sign-off.
The first shifts every scan chain end to end, the second captures into the
chains one clock domain at a time, the third watches the control outputs
for unknown values after reset, and the fourth runs the memory BIST to its
result. Each bench drives ``minorca_chip`` through its pins alone. A fifth
check judges the supply grid's drop and current density from the sign-off
command's drop results (Supply check), and a sixth measures the output
link's window at the pins (Output link window). Each runs on both chips, the
released chip and the compact derivative.

Simulation
----------

The netlist runs in the four-state simulator with the kit's Verilog models
of the standard cells, the IO pads and the three SRAM sizes, whose
functional branch is selected with ``FUNCTIONAL``. Specify blocks are off,
so cells switch without delay and no timing check fires. Every flip-flop,
latch and SRAM word starts unknown. The simulator's command line is in the
make include of the tools folder, and each check writes its file list and
log under ``build/checks``.

.. list-table::
   :header-rows: 1

   * - target
     - netlist (make variable, default)
     - bench and driver
     - broken input of the ``-bad`` twin
   * - ``check-scan``
     - ``CHECK_NETLIST``, placed; chain list ``SCAN_CHAINS``
     - ``checks/scan_shift``
     - chain 6 cut before its last flop, whose scan input is tied low
   * - ``check-scan-capture``
     - ``CHECK_NETLIST``, placed; chain list ``SCAN_CHAINS``; reference
       ``CAPTURE_REFERENCE``, synthesized
     - ``checks/scan_capture``
     - every clock gate's test enable tied to ``test_mode``, and in a second
       copy the scan enable of ``u_core.u_link_rx.data_q[3]`` tied high
   * - ``check-reset-x``
     - ``CHECK_NETLIST``, placed
     - ``checks/reset_x``
     - the flop of ``u_core.u_mbist.done`` with its reset pin tied high
   * - ``check-bist-gate``
     - ``BIST_NETLIST``, final
     - ``checks/bist_gate``
     - the 64x64 SRAM model with read data bit 17 stuck at 1

A check prints one line that ends in PASS or FAIL. It exits with 0 on a
pass, with 1 when the netlist fails it, and with 2 when it could not run: a
missing netlist or chain list, a simulator error, a bench that gave no
verdict, or no result within 300 s. A ``-bad`` twin makes its broken copy
with a script under ``tests/cases`` and passes only when the check exits
with 1 on it. A run takes seconds, and the capture check under a minute.

Scan shift
----------

With ``test_mode`` and ``scan_en`` high, the resets high and every clock at
25 MHz, all eight chains are shifted together for twice the length of the
longest chain. Each chain gets its own stream: a single one among 31 zeros,
64 alternating bits, 16 ones, 16 zeros, and then a 16-bit LFSR seeded with
the chain number. A chain's input changes on the falling edge of its clock,
where its output is also sampled. After shift k the output of a chain of n
flops must equal input bit k - n, so once a chain is full, everything that
was shifted into it is compared at its output. A chain that is shorter or
longer than its entry in the chain list, or an unknown value anywhere along
it, fails.

The three clocks rise at least 13 ns apart. A flop clocked from another
domain than the rest of its chain then takes two bits in one cycle or none,
which changes the chain's length by one, so the check also shows that each
chain stays within its clock domain. Before the run, the driver counts the
scan flops of the netlist (the kit's ``sg13g2_sdf*`` cells) and requires
the chain lengths to add up to that count.

The check does not time the shift paths, which the shift mode's timing
analysis covers, and it does not capture, since ``scan_en`` stays high.
Clock gates and reset synchronizers are seen only in their test state.

Scan capture
------------

Random patterns are applied at the pins in scan mode, and every captured
bit is compared with the synthesized netlist. Ten patterns go to each of
``core_clk``, ``link_clk`` and ``ring_clk`` in turn, 30 captures in all.
For each pattern a pseudo-random state is shifted into all eight chains,
one domain gets a single capture edge, and the chains are shifted out while
the next pattern is shifted in. Every scan flop is compared at the unload
with the state that the reference reaches from the same load.

The bench follows the scan tester protocol of the specification with a
40 ns tester cycle. ``test_mode`` and the three resets are high and
``bist_en`` is low from the start. In a shift cycle all three clocks rise
at the start and fall at 20 ns. Scan inputs and ``scan_en`` change at
18 ns, the latest time the protocol allows, and the scan outputs are
strobed at 20 ns, the earliest. The other inputs take a new pseudo-random
value before each capture and hold it until the next one. Around a capture
the tester cycles run as follows.

.. list-table::
   :header-rows: 1

   * - tester cycle
     - rising clock edges
     - ``scan_en``
     - strobe
   * - last shift
     - all three clocks
     - falls at 18 ns
     - none
   * - settling
     - none
     - low
     - none
   * - capture
     - the captured domain's clock
     - rises at 18 ns
     - none
   * - first unload
     - none
     - high
     - the last flop of each chain
   * - each following shift
     - all three clocks
     - high
     - the next flop up each chain

The capture edge comes 80 ns after the last shift edge and 62 ns after
``scan_en`` fell, and the next shift edge 80 ns after the capture edge.
The bench asserts that no strobe falls in a tester cycle in which
``scan_en`` changed, the condition under which the path from ``scan_en``
through the scan output muxes to ``link_out_data[7:0]`` has two tester
cycles. A violation ends the run without a verdict, so the check exits
with 2. Run by hand on the check's file list with ``+early_unload``, the
bench strobes the first bit in the capture cycle, and the assertion failed
there (tester cycle 2,520) while every compared bit was equal.

Reference
~~~~~~~~~

The reference is the synthesized netlist (``CAPTURE_REFERENCE``, by default
``build/synth/minorca_chip.v``), which has no scan flops, scan output muxes
or chains. Its clock gates see ``scan_en`` low and follow their own
enables, as the chip's must in capture.

The driver traces each chain in the netlist under test from the pad of
``link_out_data[c]`` back through the scan output mux and the flops' scan
inputs to the pad of ``link_in_data[c]``, through any buffer, delay cell or
inverter on the way. The check fails when a chain's length or end flops
differ from the chain list. Each scan flop is then mapped by instance name
to the register of the same name in the reference, and a register on no
chain, or a scan flop without a register, fails the check. An odd number of
inverters between two flops is allowed for in the load and the unload.

In a copy of the reference, every register becomes a model of the bench
with a load port, wired to three ports added to the top. Before each
capture the bench loads the pattern into all registers at once, drives the
same pins as on the chip, and clocks the reference once in the captured
domain. A bit fails when the unloaded value differs from the reference's or
when either is unknown. The flops of the two domains that were not clocked
must hold their load. For each domain the report also counts the registers
that the capture changed, so a run in which the capture did little shows in
its numbers.

SRAM read data
~~~~~~~~~~~~~~

The 704 read-data registers beside the 11 SRAMs, whose D pin is an
``A_DOUT`` bit in the reference, are masked after a ``core_clk`` capture.
After the other captures they hold their load and are compared. The SRAMs
are disabled in shift and no pattern writes them, so ``A_DOUT`` is unknown
in both netlists, as it is on silicon, where it holds the result of an
earlier read. The models' words and output registers could have been
initialized by hierarchical reference in both netlists. That was not done,
because the bench would then reach past the pins and check the SRAM models
rather than the chip, and a production pattern set must mask these
registers too. The path from ``A_DOUT`` to the read-data registers and the
SRAM writes in capture are therefore not checked.

Broken inputs
~~~~~~~~~~~~~

``check-scan-capture-bad`` makes two broken copies of the netlist and
passes only when the check exits with 1 on each. In the first, every clock
gate takes ``test_mode`` as its test enable, as before commit 9b24fe7
(``tests/cases/gate_test_enable.tcl``), so the gates stay open in capture.
In the second, the scan enable of the flop of ``u_core.u_link_rx.data_q[3]``
is tied high (``tests/cases/scan_enable_tie.tcl``), so that flop shifts in
capture. The scan shift check passes on both copies.

The simulation has no delays, so the capture paths are not timed here, and
the patterns are random, so the check gives no fault coverage. The
functional outputs are not strobed in capture.

Capture results
~~~~~~~~~~~~~~~

The runs below were made on 23 December 2026 on the netlists of commit
9b24fe7 under ``build``, with the chain list of their placement (SHA-256
f514905f6d24c12c...) and the synthesized netlist (SHA-256
86cf19bae479980c...) as reference. Both netlists hold 16,274 scan flops,
and both gave the same counts.

.. list-table::
   :header-rows: 1

   * - domain
     - bits compared
     - changed by the capture
     - masked
     - wrong or unknown
   * - ``core_clk``
     - 155,700
     - 18,547
     - 7,040
     - 0
   * - ``link_clk``
     - 162,740
     - 617
     - 0
     - 0
   * - ``ring_clk``
     - 162,740
     - 501
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - netlist
     - ``check-scan-capture``
     - ``check-scan-capture-bad``
   * - placed (SHA-256 3f76908f7300d132...)
     - PASS, 19 s of simulation in 78,118 tester cycles, 32 s in all
     - both copies FAIL, 69 s in all
   * - final (SHA-256 af45689e159e3de3...)
     - PASS, 25 s of simulation, 39 s in all
     - both copies FAIL, 79 s in all

On both netlists the copy with the clock gates opened by ``test_mode``
reported 14,585 of 155,700 ``core_clk`` bits wrong, the first at chain 4
place 2502 (``u_core.u_heap.g_levels[9].u_level.forward_word[60]``,
expected 1, unloaded 0), a register that holds behind its closed gate in
the reference and took its D input on the chip. The copy with the tied
scan enable reported 7 of 162,740 ``link_clk`` bits wrong, all at chain 6
place 0.

Reset unknowns
--------------

All three resets are held low for 500 ns, the minimum of the specification,
while the clocks run at their own periods with unrelated phases and every
input is idle (``test_mode``, ``scan_en`` and ``bist_en`` low, the link and
ring inputs at 0). The resets are then released together. The outputs are
judged at every change, once its time step has settled:

- ``link_out_valid`` and ``link_out_clk`` from 8 ``link_clk`` cycles after
  release,
- ``ring_out``, ``bist_done`` and ``bist_fail`` from 8 ``ring_clk`` cycles
  after release.

Each must be 0 or 1, never X or Z. The run goes on for 12 us, past the end
of the initialization, and then pulls each reset low alone for 500 ns in
the order core, link, ring, with 3 us after each release, while the
outputs are still judged.

The data outputs are not judged, and releases are not moved about the
clock edges, which a simulation without delays cannot weigh. The scan
path is not exercised, because ``test_mode`` stays low.

Memory BIST
-----------

``bist_en`` is high from the start, and the resets are released together
after 500 ns. ``bist_done`` must rise within 150 us, between 4,700 and
6,300 core cycles after release, with ``bist_fail`` low. After 600 more
core cycles, once the initialization is over, ``STATUS`` is read through
the register ring and must be 0x3 (ready, BIST done), and
``BIST_FAIL_FLAGS`` must be 0. Then ``bist_en`` is lowered, and 20
``ring_clk`` cycles later ``STATUS`` must still read 0x3, with
``bist_done`` high and ``bist_fail`` low. ``ring_out``, ``bist_done`` and
``bist_fail`` must be known at every falling ``ring_clk`` edge from 8
cycles after release.

The SRAMs are the kit's functional models, so their timing, the read and
write margins and every fault class other than a stuck bit are outside the
check. A ring reset after the BIST, ``bist_en`` raised again without a
core reset and the input link during the BIST are covered by the RTL
testbench only.

Results
-------

On the release build of 9a702dc (run record "Release 1.0"), the final
netlist (SHA-256 f2ad07f0232af9e4..., 16,274 scan flops, with the chain list
f514905f6d24c12c... and the synthesized netlist 86cf19bae479980c... as
capture reference) passed all four checks, and each ``-bad`` twin failed as
it must. Scan shift took 3 s, reset unknowns 3 s, memory BIST 6 s
(``bist_done`` after 5,171 core cycles, ``bist_fail`` low) and scan capture
30 s, with the capture counts of the table in `Capture results`_. The
results below are those of earlier netlists.

The final netlist of the frozen RTL (commit c10d470, SHA-256
89ccf71721edcbcf..., 16,274 scan flops) passes all three checks: chains 0 to
5 of 2,516 or 2,517 flops, chain 6 of 1,053 and chain 7 of 123 shift with
every bit equal in 5,034 shifts; no control output is unknown after reset;
``bist_done`` rises after 5,171 core cycles with ``bist_fail`` low,
``STATUS`` 0x3 and ``BIST_FAIL_FLAGS`` 0. Each ``-bad`` twin failed its
check on that netlist, as it must: 1,959 of 3,981 bits of chain 6 wrong from
shift 1,069, two unknown outputs after reset with ``u_core.u_mbist.done``
held out of reset, and ``bist_fail`` high with ``STATUS`` 0x7 for a read-data
bit stuck at 1.

The runs below were made on 22 December 2026 on copies of the netlists
under ``build``, each with the chain list of its own placement.

.. list-table::
   :header-rows: 1

   * - netlist
     - scan shift
     - reset unknowns
     - memory BIST
   * - synthesized, written 23:58 UTC (SHA-256 1b6eaf3bca0ffe97...)
     - not run, the chains are stitched at placement
     - PASS, no unknown output
     - PASS, ``bist_done`` after 5,171 core cycles, ``STATUS`` 0x3,
       ``BIST_FAIL_FLAGS`` 0
   * - placed from it, written 23:59 UTC (SHA-256 9de6110957b9191d...),
       15,207 scan flops
     - PASS, chains 0 to 5 of 2,338 or 2,339 flops, chain 6 of 1,053,
       chain 7 of 123
     - PASS, no unknown output
     - PASS, as on the synthesized netlist
   * - final, written 23:52 UTC (SHA-256 ae893415f737b749...), from the
       placement before, 14,946 scan flops
     - PASS, chains 0 to 5 of 2,295 flops, chain 6 of 1,053, chain 7 of
       123
     - PASS, no unknown output
     - PASS, as on the synthesized netlist

Every ``-bad`` twin failed its check, as it must, on the placed netlist.

.. list-table::
   :header-rows: 1

   * - twin
     - what the check reported
   * - ``check-scan-bad``
     - 1,777 of 3,625 bits of chain 6 wrong, the first at shift 1,069,
       where the single one was due, and the other chains equal
   * - ``check-reset-x-bad``
     - ``bist_done`` unknown when first judged at 1,300 ns, and again after
       the ring reset alone
   * - ``check-bist-gate-bad``
     - ``bist_fail`` high at ``bist_done``, ``STATUS`` 0x7,
       ``BIST_FAIL_FLAGS`` 0xE0 (heap levels 4, 5 and 6, the three 64x64
       SRAMs)

Supply check
------------

``checks/power_grid`` judges both peak workloads, BIST and the trigger storm,
each at the slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V,
-40 C) corners. The typical BIST results come from the whole sign-off run,
whose own power and ir checks use the typical corner, and the five others
from power and drop runs of their own (``make power-storm`` and ``make
power-corners``), which set the sign-off configuration's ``supply_corner``.
For each run the check reads the drop and current files
(``ir/VDD.current.csv``, ``ir/VSS.current.csv`` and the voltage files) and
the supply shapes of the database, and scales every current and drop by 1.25.
The solver holds each instance at a fixed current in a resistive grid, so
this gives the result at 1.25 times the workload's core-supply power at that
corner, which is the sign-off power less the pads' (the IO supply carries the
pads). The check fails when a rail drops by 2% of the corner's own supply or
more, or when a strap segment, via array or pad connection carries 70% or
more of the technology LEF's DC limit for its layer (per um of width for
wires, per cut for vias, with the cuts of an array counted together). It
prints one row for each workload and corner and names the worst drop and
the worst density.

It exits with 2 when a run is missing for any workload and corner, a run was
made at another corner than its label, a file is missing, a line cannot be
read, a layer has no limit, the runs read different databases, or the
solver's total power differs from the core-supply power by more than 1%. The
solver's files carry no via names, so each via current is given to the
nearest via within 10 um, and rows of single cuts are taken as one array.
Cell and SRAM pins are listed but not judged. The solver takes the kit's
resistances at every corner, so the metal's higher resistance at 125 C is
left out. ``make check-power-grid-bad`` gives one run at a time currents 20
times the real ones or drops 10 times the real ones, beside the other five
runs' real results, in six cases (BIST and storm at the typical corner each
way, BIST drops at the slow corner and storm currents at the fast corner),
and passes only when all six fail. ``make drop-pictures`` draws the static
drop of each rail for the worse workload at the typical corner, or at another
corner where its drop is a larger share of that corner's supply.

Output link window
------------------

``checks/link_window.tcl`` measures the window of the output link at the
pins on the routed chip, one session a corner with that corner's libraries
and extracted parasitics, the func constraints, propagated clocks, the
constraints' derates and 10 pF on every pin. For each of the 17 data and
valid pins it takes the earliest data arrival against the latest arrival of
``link_out_clk`` at its pin at the fast corner, and the latest data arrival
against the earliest clock arrival at the slow corner. It fails when a pin
changes before the clock's rising edge or settles later than the period less
the 5.0 ns output budget, and exits with 2 when a pin, the clock or an
arrival is missing. ``make link-window-bad`` delays the forwarded clock's pad
by 5 ns at the fast corner, and passes only when the check fails. The
integration notes give the windows of both chips.
