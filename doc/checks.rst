Gate-level checks
=================

Three simulations of the chip's gate-level netlists stand beside sign-off.
The first shifts every scan chain end to end, the second watches the
control outputs for unknown values after reset, and the third runs the
memory BIST to its result. Each bench drives ``minorca_chip`` through its
pins alone. A fourth check judges the supply grid's drop and current density
from the sign-off command's drop results (Supply check).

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
with 1 on it. A run takes seconds, and well under a minute.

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

``checks/power_grid`` judges both peak workloads: BIST, from the whole
sign-off run, and the trigger storm, from a power and drop run of its own
(``make power-storm``). For each it reads the drop and current files
(``ir/VDD.current.csv``, ``ir/VSS.current.csv`` and the voltage files) and
the supply shapes of the database, and scales every current and drop by 1.25.
The solver holds each instance at a fixed current in a resistive grid, so
this gives the result at 1.25 times the workload's core-supply power, which is
the sign-off power less the pads' (the IO supply carries the pads). The check
fails when a rail drops by 2% of 1.2 V or more, or when a strap segment, via
array or pad connection carries 70% or more of the technology LEF's DC limit
for its layer (per um of width for wires, per cut for vias, with the cuts of
an array counted together).

It exits with 2 when a file is missing, a line cannot be read, a layer has no
limit, the two runs read different databases, or the solver's total power
differs from the core-supply power by more than 1%. The solver's files carry
no via names, so each via current is given to the nearest via within 10 um,
and rows of single cuts are taken as one array. Cell and SRAM pins are listed
but not judged. ``make check-power-grid-bad`` gives each workload in turn
currents 20 times the real ones and drops 10 times the real ones, beside the
other workload's real results, and passes only when all four cases fail.
``make drop-pictures`` draws the static drop of each rail at the worse
workload.
