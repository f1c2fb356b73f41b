Release 1.0
===========

Release 1.0 is the chip that ``make signoff`` builds from commit 9a702dc. A
clean checkout of 9a702dc and an empty build folder went through synthesis,
the layout flow to the filled GDS with seal ring, the hand-off views, the
project's own checks on the final netlist and the whole sign-off run with
``--record``, which gave SIGNOFF PASS. The run's figures, report table and
pictures were then committed as 8076dc3, which changes nothing that is built,
and ``make release`` (``signoff run signoff/minorca.toml --release``) judged
the same build folder from a checkout of 8076dc3 and gave SIGNOFF PASS, with
nothing open. Release 1.0 is named by these two commits: 9a702dc, from which
the chip was built, and 8076dc3, which holds its record. The repository
carries no tag for it.

Durations
---------

On 15 cores, with ``make -j3 signoff THREADS=8``, on 2026-12-23 (UTC):

=======================================  ==========  ==========
step                                     ended       took
=======================================  ==========  ==========
synthesis and the two Murphi models      19:17       5 min
layout flow to the routed database       19:19       2 min
GDS with seal ring and fill              19:23       4 min
routed timing and the hand-off views     19:30       7 min
own checks on the final netlist, and     19:32       2 min
their bad-input twins
whole sign-off run (``--record``)        20:42       69 min
storm power and drop                     20:54       12 min
supply check, drop pictures, tree        21:02       8 min
report, unit and layout pictures
=======================================  ==========  ==========

The whole target took 1 hour 50 minutes. The layout stages are short because
the router converges in a few passes on this floorplan. LVS is the longest
sign-off check (4,159 s from the run's start).

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    6 of 6 items passed, 76 s
    PASS  placement    3 of 3 items passed, 168 s
    PASS  antenna      1 of 1 items passed, 177 s
    PASS  bench        16 of 16 items passed, 207 s
    PASS  grid         11 of 11 items passed, 218 s
    PASS  equiv        6 of 6 items passed, 306 s
    PASS  coverage     3 of 3 items passed, 429 s
    PASS  crossings    18 of 18 items passed, 440 s
    PASS  parasitics   3 of 3 items passed, 561 s
    PASS  electrical   37 of 37 items passed, 571 s
    PASS  slack        78 of 78 items passed, 581 s
    PASS  corners      18 of 18 items passed, 581 s
    PASS  power        5 of 5 items passed, 1094 s
    PASS  exceptions   3 of 3 items passed, 1256 s
    PASS  constrained  33 of 33 items passed, 1256 s
    PASS  clocks       35 of 35 items passed, 1257 s
    PASS  sdc          40 of 40 items passed, 1257 s
    PASS  ir           2 of 2 items passed, 1682 s
    PASS  macros       15 of 15 items passed, 2111 s
    PASS  routing      6 of 6 items passed, 2335 s
    PASS  drc          3 of 3 items passed, 2444 s
    PASS  gatesim      22 of 22 items passed, 2621 s
    PASS  mutants      2 of 2 items passed, 2842 s
    PASS  rtl          7 of 7 items passed, 2996 s
    PASS  lvs          27 of 27 items passed, 4159 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_ideal_cycles_per_segment=4 bench_core_cycles_per_segment=4
      bench_bist_cycles=5182 synth_cells=94772 die_area_um2=9.7974e+06
      core_area_um2=5.9998e+06 cell_area_um2=1.9185e+06 wire_length_um=7.3361e+06
      power_mw=136.58 period_ns=8.474 setup_slack_ns=0.15123 hold_slack_ns=0.079221
      timed_endpoints=1.6885e+05 exceptions=21 excepted_endpoints=99188
      max_delays_ns=238.47 multicycles=3
    SIGNOFF PASS minorca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals are the die area (9.7974e+06 um\ :sup:`2`, between 9,797,000 and
9,798,000) and the storm's 4 core cycles a segment. Worst slack by mode and
corner, in ns:

=======  ==============  ==============  ==============  ==============
mode     setup, slow     hold, slow      hold, typical   hold, fast
=======  ==============  ==============  ==============  ==============
func     +0.380          +0.296          +0.173          +0.079
shift    +11.779         +0.296          +0.173          +0.079
capture  +0.151          +0.296          +0.173          +0.079
mbist    +0.380          +0.296          +0.173          +0.079
=======  ==============  ==============  ==============  ==============

The worst setup path is in capture, from the ``bist_en`` pad to the first
stage of its synchronizer in the input link (``u_link_rx.u_bist_sync``),
which func and mbist hold constant. In func the worst is heap stage 7's record
into level 7's forwarding word. Hold is least at the fast corner on a read-data
register of heap level 6.

Other lines of the report::

    PASS  rtl    registers: 16304 of 16504 registers' next states proved equal to the RTL
          note: not a full proof: 200 of 52351 compare points rest on 20000 random cycles
          random: 0 differences from the RTL in 64 random runs of 20000 cycles
    PASS  mutants  all: 90 % (at least 85), 27 of 30 caught
                   control: 75 % (at least 70), 15 of 20 caught (1 set aside)
    PASS  coverage lines: 99.235 %, 1426 of 1437; branches: 98.891 %, 535 of 541
    PASS  ir     drop/VDD 0.50308 % (at most 1.6), 6.04 mV; drop/VSS 0.521 %, 6.25 mV
    PASS  drc    deck: ran 591 KLayout rules, density
          note: the kit's extra rules were not run: decks.extra_rules is false in a
            design of over 10,000 cells
    PASS  lvs    top/minorca_chip: compared 349701 instances, 113172 nets and 52 ports

The surviving mutants are those that doc/verification.rst lists with their
reasons (2, 3 and 20 over all modules; 92, 99, 101, 102 and 105 in control
logic). runs/signoff.csv holds the recorded figures.

Flow figures
------------

The flow's own timing of the routed database, with propagated clocks and
extracted wires (runs/routed-timing.txt), in ns::

    mode     corner setup_wns  setup_tns  hold_wns   hold_tns
    func     slow      0.185      0.000     0.270      0.000
    func     fast      3.174      0.000     0.062      0.000
    shift    slow      7.988      0.000     0.270      0.000
    shift    fast     13.207      0.000     0.062      0.000
    capture  slow      0.147      0.000     0.270      0.000
    capture  fast      2.791      0.000     0.062      0.000
    mbist    slow      0.185      0.000     0.270      0.000
    mbist    fast      3.174      0.000     0.062      0.000

Synthesis gave 94,803 cells with 16,274 registers. The routed chip has
112,397 standard cells without fill (1,918,481 um\ :sup:`2`), 52.46% of the
core less the reserve by the plan's definition. Global route ended 72 tracks
over the adjusted capacity on 72 gcell edges, all with free tracks, and the
detailed route and the repair after it ended with no violation.

Own checks on the final netlist
-------------------------------

::

    scan shift: PASS, 3 s, log build/checks/scan/sim.log
      chain 0 to 5, core_clk, 2516 or 2517 flops each, all equal
      chain 6, link_clk, 1053 flops, 3981 bits compared, all equal
      chain 7, ring_clk, 123 flops, 4911 bits compared, all equal
    scan capture: PASS, 30 s, log build/checks/scan_capture/sim.log
      core_clk, 10 captures: 155700 bits compared, 18547 changed by the capture, 7040 masked, 0 wrong, 0 unknown
      link_clk, 10 captures: 162740 bits compared, 617 changed by the capture, 0 masked, 0 wrong, 0 unknown
      ring_clk, 10 captures: 162740 bits compared, 501 changed by the capture, 0 masked, 0 wrong, 0 unknown
    reset unknowns: PASS, 3 s, log build/checks/reset_x/sim.log
    memory BIST: PASS, 6 s, log build/checks/bist_gate/sim.log
      bist_done after 5171 core cycles, bist_fail 0

Every bad-input twin failed, as it must::

    check-scan-bad: the check failed on a cut chain, as it must
    check-scan-capture-bad: the check failed on clock gates opened by test_mode, as it must
    check-scan-capture-bad: the check failed on a flop that shifts in capture, as it must
    check-reset-x-bad: the check failed on a flop without reset, as it must
    check-bist-gate-bad: the check failed on a stuck SRAM bit, as it must

The floorplan and scan check on the placed database::

    pass utilization 51.0% placed, planned 53.0% after tree and repair (43.9% to 54.0% at placement)
    pass every scan enable comes from inverted:_082060_ through buffers, at most 8 pins a net
    pass tree of u_core.u_core_reset.u_bypass: 3707 sinks, 4 to 4 levels
    pass tree of _082060_: 16361 sinks, 2 to 6 levels
    check-floorplan: passed
    check-floorplan-bad: the check failed, as it must

The supply check passed at 1.25 times each workload's core-supply power, BIST
(the worse) at 7.55 mV on VDD and 7.81 mV on VSS (0.65%), the worst current
density a Metal1 rail at 39.9% of the DC limit under the storm (run record
"Peak power and supply"). The tree report is in the record "Clock trees and
high-fanout nets". Both Murphi models passed.

Hand-off views
--------------

``make handoff`` read each view back::

    minorca_chip.v        112476 instances, 48 ports
    func.sdc, shift.sdc, capture.sdc, mbist.sdc    4 clocks each
    minorca_chip.slow.spef   func setup slack 0.185 ns, hold slack 0.270 ns
    minorca_chip.fast.spef
    minorca_chip.slow.lib, .typ.lib, .fast.lib     54 pins each
    minorca_chip.lef      3130.1 x 3130.1 um, 52 pins, 7 obstructions

Each Liberty model was written in a session of its own with one corner
loaded, from the func constraints without their driving cells.

Release run
-----------

``make release`` ran ``signoff run signoff/minorca.toml -j 8 --release`` on
the same build folder, in a checkout of 8076dc3, from 21:10 to 22:26 UTC (76
minutes, LVS again the longest at 4,536 s)::

    PASS  rtl          7 of 7 items passed, 3185 s
    PASS  lvs          27 of 27 items passed, 4536 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS minorca: 30 passed; not applicable: frozen, rebuilt, levels, faults

Under ``--release`` the record check compares each figure with
runs/signoff.csv, and all 17 figures equal the recorded ones (setup slack
0.15123 ns, hold slack 0.079221 ns, power 136.58 mW, 94,772 synthesized
cells). The RTL check's random part covered 199 compare points in this run
and 200 in the recorded one, of 52,351.

First release build
-------------------

A first build from an empty folder was made at 69e1052, whose layout scripts
are those of 9a702dc (the commits between change documents, the Makefile's
sign-off targets and the tree report's choice of a reset tree's root). Its
sign-off step asked for ``--release`` and ``--record`` in one run, which the
command refuses, because a release compares its figures with a record that
must be written in a run of its own. ``make signoff`` now records and ``make
release`` applies the release bars (5ca052b). That build folder was not
kept, so 9a702dc was built again from empty. The
routed timing and the clock part of the tree report of both builds are
identical, and the integration notes' pad positions and ring pin timing and
the scan-enable slacks of the record "Scan enable timed in shift" were read
on the first build.

Continuous integration
----------------------

``.ci/run`` passed from a fresh clone of 8076dc3 with an empty HOME in 15
minutes 24 seconds, at a lowered priority beside the release run. The flow
checks, the equivalence of the placed netlist with the RTL, the early run and
the floorplan check passed; the mutants took 535 s of it.

Not checked
-----------

* The kit's extra DRC rules. The kit's antenna deck, made stricter so that a
  diode joined only through a higher metal does not count, was run once by
  hand on the release GDS (KLayout, 3,555 s) and reported no marker in any
  rule; it is not part of ``make signoff``.
* The master-times SRAM's clock arrives 6 ps after its first read-data
  register at the fast corner (floorplan chapter, SRAM clock margins).
* What the "Not checked" sections of the records "Peak power and supply" and
  "Clock trees and high-fanout nets" list, among them simultaneous switching
  of the output pads.
