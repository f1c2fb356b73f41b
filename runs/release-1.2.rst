Release 1.2
===========

Release 1.2 holds three levels built from one commit, 2101223: the released
chip (``minorca``), revision 2 of it by ECO on its routed database
(``minorca_eco1``, the ``LOCK_LOST`` register; doc/eco.rst) and the compact
derivative (``minorca_compact``). Each ``make signoff`` ran in a fresh clone
of 2101223 whose build folder started empty, and nothing in a clone was
changed until its make had ended. Only one whole sign-off run went at a
time: the derivative's layout stages and own checks ran beside the released
chip's, and its ``make signoff`` was held until the released chip's whole
run had ended. Times are UTC on 2026-12-24 and 12-25, on one machine of 15
cores, with the layout stages at their pinned thread counts (8 for the
released chip and revision 2, 6 for the derivative) and ``signoff run -j 8``.

Released chip and revision 2
----------------------------

Clone ``r12a``: ``make -j3 signoff THREADS=8``, started at 21:06. make
signoff of the released chip ends with ``make signoff CHIP=minorca_eco1``,
which patches a copy of the RTL, model and bench, synthesizes it and runs
the ECO stage on the database just built.

=======================================  ==========  ==========
step                                     ended       took
=======================================  ==========  ==========
synthesis and the two Murphi models      21:07       2 min
layout flow to the routed database       21:09       2 min
GDS with seal ring and fill              21:14       4 min
routed timing and the hand-off views     21:19       5 min
own checks on the final netlist, and     21:21       2 min
their bad-input twins
whole sign-off run (``--record``)        22:14       53 min
power and drop: storm, both workloads    22:26       12 min
at slow and fast
supply check and its bad twins, drop     22:59       33 min
pictures, tree report, link window,
pictures
revision 2: patched copy, synthesis,     23:16       17 min
ECO stage, GDS, routed timing, hand-off
views, own checks and twins
revision 2: whole sign-off run           00:46       90 min
(``--record``), SIGNOFF FAIL; make
stopped here
=======================================  ==========  ==========

The released chip's layout repeats release 1.1's to the byte: final.def
SHA-256 1d0de8c7..., final.v f2ad07f0... in both. Its whole run gave
SIGNOFF PASS, with the lock compared this time::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 250 s
    PASS  slack        78 of 78 items passed, 556 s
    PASS  ir           2 of 2 items passed, 1681 s
    PASS  drc          3 of 3 items passed, 2189 s
    PASS  gatesim      22 of 22 items passed, 2238 s
    PASS  mutants      2 of 2 items passed, 2532 s
    PASS  rtl          7 of 7 items passed, 2763 s
    PASS  lvs          27 of 27 items passed, 3166 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=94772 die_area_um2=9.7974e+06 core_area_um2=5.9998e+06
      cell_area_um2=1.9185e+06 wire_length_um=7.3361e+06 power_mw=136.58
      period_ns=8.474 setup_slack_ns=0.15123 hold_slack_ns=0.079221 ...
    SIGNOFF PASS minorca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 17 figures that ``--record`` wrote are the committed rows to the last
digit (the clone's runs/signoff.csv was unchanged), as were every file that
the make wrote under runs/ (tree report, link window, placed timing,
pictures). Own checks on the final netlist, and their twins::

    check-floorplan: passed
    check-floorplan-bad: the check failed, as it must
    scan shift: PASS, 2 s
    scan capture: PASS, 30 s
      core_clk, 10 captures: 155700 bits compared, 18547 changed by the capture, 7040 masked, 0 wrong
    reset unknowns: PASS, 2 s
    memory BIST: PASS, 3 s
    check-scan-bad: the check failed on a cut chain, as it must
    check-scan-capture-bad: the check failed on clock gates opened by test_mode, as it must
    check-scan-capture-bad: the check failed on a flop that shifts in capture, as it must
    check-reset-x-bad: the check failed on a flop without reset, as it must
    check-bist-gate-bad: the check failed on a stuck SRAM bit, as it must
    power grid: worst drop: bist.fast VSS, 8.92 mV (0.676% of 1.32 V) at FILLER_75_3104 (1830, 627)
    power grid: worst density: bist.fast VDD Metal1 rail, 46.5% of the limit at (2795, 2385) followpin
    power grid: pass
    (six bad twins of the supply check failed, as they must)
    pass earliest change 0.303 ns at link_out_data[2], at least 0
    pass latest settling 3.746 ns at link_out_data[11], at most 5.000
    link-window-bad: the check failed on a forwarded clock 5 ns late, as it must
    tree-report-bad: the report failed, as it must

The tree report is release 1.1's, so the master-times SRAM is still clocked
6 ps after its first read-data register at the fast corner.

Revision 2's layout repeats the working build's of b5fc243 to the byte
(final.def SHA-256 342acdaf..., final.v 48f2074c..., and the same list of
added cells): the stage added 300 cells, removed 159 and routed 599 nets
again by its own count, took 6 clock taps and lengthened chain 2 by 16.
Its own checks on the final netlist passed and every twin failed as it
must (scan capture compared 155,860 bits, 0 wrong), the committed frozen
exceptions matched the stage's list, and the leaf-arrival table and ECO
picture equal the committed files.

Its whole run gave **SIGNOFF FAIL**, on two checks that could not run::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/minorca_eco1/flow/start.odb
    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        17 of 17 items passed, 352 s
    PASS  equiv        6 of 6 items passed, 624 s
    PASS  coverage     3 of 3 items passed, 1016 s
    PASS  slack        78 of 78 items passed, 1019 s
    PASS  ir           2 of 2 items passed, 2499 s
    PASS  gatesim      24 of 24 items passed, 2808 s
    PASS  mutants      2 of 2 items passed, 3120 s
    PASS  rtl          7 of 7 items passed, 3278 s
    PASS  drc          3 of 3 items passed, 3662 s
    PASS  lvs          27 of 27 items passed, 5362 s
    ERROR goals        3 of 8 items passed, 0 s
            error cells_moved: this run measured no figure cells_moved; ...
    figures: ... synth_cells=94673 cell_area_um2=1.9205e+06 wire_length_um=7.3739e+06
      power_mw=136.67 setup_slack_ns=0.15121 hold_slack_ns=0.079222 ...
    SIGNOFF FAIL minorca_eco1 (not signed off): 28 passed; failed: frozen, goals; not applicable: rebuilt, levels, faults, record

The frozen start database (build/minorca_eco1/flow/start.odb) is made by a
rule of its own that nothing in make signoff asked for; the working build
had it from an earlier step. Without it the frozen check cannot run, and
the ECO's goals have no figures, since the frozen check measures cells moved,
resized, added and removed and nets routed again. Every other check passed,
with figures equal to the working build's (bench 17 of 17, coverage 99.2%
and 98.9%, mutants 27 of 30 and 14 of 20, setup +0.151 ns, hold +0.079 ns).
LVS took 89 minutes here against 53 in the working build, with the
extra-rule DRC run of the released chip and the derivative's power runs
beside it.

Once the make had ended, ``make CHIP=minorca_eco1
build/minorca_eco1/flow/start.odb`` in the same clone made the database (13
s), and ``signoff run signoff/minorca_eco1.toml --only frozen,goals`` then
judged it, with its own output folder::

    PASS  frozen       7 of 7 items passed, 182 s
            note: placement: frozen.except allows 159 changes
            note: clock_tree: frozen.except allows 16 changes
    ERROR goals        5 of 7 items passed, 0 s
            error bench_core_cycles_per_segment: this run measured no figure ...
            error die_area_um2: this run measured no figure die_area_um2; ...
    figures: cells_added 300, cells_removed 159, cells_resized 0, cells_moved 0,
      nets_rerouted 907

Every ECO goal is met there (0 moved, 0 resized, 300 of at most 900 added,
159 of at most 650 removed, 907 of at most 2,000 nets); the two goal errors
are the bench and die-area figures, which only the whole run measures and
which passed in it. This partial run is not a sign-off. The fix (make
signoff of revision 2 now asks for the start database, and a clean
``make signoff CHIP=minorca_eco1`` also brings the released chip's scan
chains and extracted wires up to date) is in ad3257d, so release 1.2 has to
be run again from that commit, for all three levels.

Compact derivative
------------------

Clone ``r12b``, started at 21:06: the layout stages and hand-off views
(``make -j2 CHIP=minorca_compact finish gds routed-timing handoff
check-floorplan check-floorplan-bad model``, at a lowered priority) and the
own checks of the final netlist with their twins ended at 21:28; ``make -j3
signoff CHIP=minorca_compact THREADS=8`` started at 22:14, when the released
chip's whole run had ended, and found those steps done. Its whole run took
22:15 to 23:08, and the rest of its make (power runs, supply check, tree
report, link window, pictures) ended at 23:58.

The layout repeats release 1.1's (final.v SHA-256 fb3572fb...). The whole
run gave SIGNOFF PASS::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 271 s
    PASS  slack        78 of 78 items passed, 560 s
    PASS  ir           2 of 2 items passed, 2334 s
    PASS  drc          3 of 3 items passed, 2384 s
    PASS  mutants      2 of 2 items passed, 2594 s
    PASS  rtl          7 of 7 items passed, 2851 s
    PASS  lvs          27 of 27 items passed, 3130 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... die_area_um2=8.3276e+06 core_area_um2=4.8595e+06
      cell_area_um2=1.9211e+06 wire_length_um=7.4415e+06 power_mw=136.69
      period_ns=8.474 setup_slack_ns=0.69671 hold_slack_ns=0.077041 ...
    SIGNOFF PASS minorca_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its recorded figures equal the committed rows, and its tree report, link
window and pictures equal the committed files. Its routed-timing summary,
which make writes to runs/minorca_compact/routed-timing.txt, had not been
committed in release 1.1 and is committed from this build. Own checks::

    check-floorplan: passed
    scan shift: PASS, 2 s
    scan capture: PASS, 28 s
      core_clk, 10 captures: 155700 bits compared, 20334 changed by the capture, 7040 masked, 0 wrong
    reset unknowns: PASS, 1 s
    memory BIST: PASS, 3 s
    (each bad twin failed, as it must)
      bist      fast     1.32 V   193.88 mW 8.53 mV (0.646%)  8.68 mV (0.657%)  50.3% VSS Metal1 rail at (339, 1293) followpin
    power grid: worst drop: bist.fast VSS, 8.68 mV (0.657% of 1.32 V) at FILLER_59_3462 (2004, 567)
    power grid: worst density: bist.fast VSS Metal1 rail, 50.3% of the limit at (339, 1293) followpin
    power grid: pass
    pass earliest change 0.306 ns at link_out_valid, at least 0
    pass latest settling 3.579 ns at link_out_data[13], at most 5.000

Release bars
------------

The release bars were started by a script that ran them one at a time once
each make had ended. After revision 2's failure it was stopped, but the
derivative's (``make release CHIP=minorca_compact`` in clone ``r12b``,
which compares with that clone's runs/signoff.csv, unchanged from the
committed rows) had already begun at 00:46. It ended at 02:12 with
SIGNOFF PASS and nothing open::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        78 of 78 items passed, 1231 s
    PASS  lvs          27 of 27 items passed, 5142 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS minorca_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

It judged the build of 2101223, so it does not count for the release, which
is to come from ad3257d. The release bars of the released chip and
revision 2 were not run.

Extra DRC rules
---------------

The sign-off command's drc check with the kit's extra rules on
(``signoff run signoff/minorca_extra_rules.toml -j 1 --only drc``, as
``make drc-extra`` runs it but with an output folder outside the clone,
from a second clone of 2101223 whose build folder is a link to clone
``r12a``'s) started at 21:16 on the released chip's release GDS. Its
density table ended at 21:45; the kit's full deck, which the command runs
flat on one core, had not ended at 02:20, after 4 hours 35 minutes, holding
14 GB. It is left to run, but the session's end will stop it. The derivative's and revision 2's runs were not
started: that run alone holds 12 to 14 GB, and beside a whole sign-off run
(about 13 GB) the machine's 47 GB would not hold two more.

A first look of the project's own at which rules take the time, the kit's
full deck in deep mode on three threads on the released chip's GDS with a
log, printed nothing after loading the layout in 46 minutes and was stopped
(21:53) to keep memory for the release runs. No marker result exists yet
for any level.

Next run
--------

ad3257d makes revision 2's make signoff build the frozen start database,
and lets ``make signoff CHIP=minorca_eco1`` build from an empty folder on
its own. A clone of 2101223 with that Makefile built every prerequisite of
revision 2's make signoff from an empty build folder in 30 minutes (00:53 to
01:23), the released chip's base flow included, to the same revision 2
layout (final.def SHA-256 342acdaf...) with the start database made. The
derivative's ``make signoff`` from a fresh clone of ad3257d started at
01:26 (layout stages first, its whole run after the release bars above);
its result belongs to the next record. The released chip's ``make signoff``
(released chip, then revision 2) from a fresh clone of ad3257d, about four
hours, and the release bars of the three levels remain to be run.

Not run or not judged
---------------------

The extra-rule DRC of all three levels has no result (above). The stricter
antenna deck was run only on the release 1.0 GDS. Crosstalk, simultaneous
switching of the output pads, dynamic drop and the pads' own current are
not analysed.

