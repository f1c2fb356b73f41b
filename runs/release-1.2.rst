Release 1.2
===========

Release 1.2 holds three levels built from one commit, 924b567: the released
chip (``minorca``), revision 2 of it by ECO on its routed database
(``minorca_eco1``, the ``LOCK_LOST`` register; doc/eco.rst) and the compact
derivative (``minorca_compact``). 924b567 has the design, flow, constraints
and sign-off files of ad3257d, which fixed revision 2's make signoff after
the first attempt (below); the two commits between them change only the
README and runs/. Each ``make signoff`` ran in a fresh clone of 924b567
whose build folder started empty, and no file in a clone was changed
between its first step and its last. Only one whole sign-off run went at a
time. Times are UTC on 2026-12-25, on one machine of 15 cores, with the
layout stages at their pinned thread counts (8 for the released chip and
revision 2, 6 for the derivative) and ``signoff run -j 8``.

At 04:36 the build disk filled: the earlier releases' clones were still on
it beside the three runs. It stopped the released chip's make in its power
runs, after its whole run had passed, and the derivative's in its whole
run, and the extra-rule DRC run of revision 2. Space was freed by deleting
the clones of earlier commits. The released chip's clone then ran the rest
of make signoff's recipe with the same arguments, and the derivative's
clone ran ``make signoff`` again, whose whole run started over.

Released chip
-------------

Clone ``r14a``: ``make -j3 signoff THREADS=8``, started at 03:04.

=======================================  ==========  ==========
step                                     ended       took
=======================================  ==========  ==========
synthesis and the two Murphi models      03:06       2 min
layout flow to the routed database       03:09       3 min
GDS with seal ring and fill              03:13       4 min
routed timing and the hand-off views     03:19       5 min
own checks on the final netlist, and     03:20       2 min
their bad-input twins
whole sign-off run (``--record``)        04:23       62 min
power runs (storm, both workloads at     04:36       stopped by
slow and fast)                                       the full disk
the same power runs again                05:27       22 min
supply check and its bad twins, drop     05:51       24 min
pictures, tree report, link window,
pictures
=======================================  ==========  ==========

The layout repeats release 1.1's to the byte (final.def SHA-256
1d0de8c7..., final.v f2ad07f0...), and its GDS holds the same objects as
the first attempt's (``strmcmp`` of the two exits 0; it exits 1 on the
released chip's GDS against revision 2's). The whole run gave SIGNOFF
PASS, with the lock compared::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 211 s
    PASS  slack        78 of 78 items passed, 498 s
    PASS  ir           2 of 2 items passed, 2092 s
    PASS  gatesim      22 of 22 items passed, 2297 s
    PASS  drc          3 of 3 items passed, 2311 s
    PASS  mutants      2 of 2 items passed, 2560 s
    PASS  rtl          7 of 7 items passed, 2742 s
    PASS  lvs          27 of 27 items passed, 3722 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=94772 die_area_um2=9.7974e+06 core_area_um2=5.9998e+06
      cell_area_um2=1.9185e+06 wire_length_um=7.3361e+06 power_mw=136.58
      period_ns=8.474 setup_slack_ns=0.15123 hold_slack_ns=0.079221 ...
    SIGNOFF PASS minorca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 17 figures that ``--record`` wrote are the committed rows to the last
digit (the clone's runs/signoff.csv was unchanged), as was every file that
the make wrote under runs/ (tree report, link window, placed timing,
pictures); ``git status`` in the clone was empty when its make ended. Own
checks on the final netlist, and their twins::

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

Revision 2
----------

make signoff of the released chip ends with ``make signoff
CHIP=minorca_eco1`` in the same clone, which patches a copy of the RTL,
model and bench, synthesizes it and runs the ECO stage on the database just
built. In clone ``r14a`` it went in three steps:

=============================================  ======  ===================
step                                           ended   took
=============================================  ======  ===================
``make -j3 CHIP=minorca_eco1 THREADS=8`` with  06:06   15 min
every prerequisite of its make signoff
``make -j3 signoff CHIP=minorca_eco1``         06:06   stopped at its first
                                                       step
``make signoff CHIP=minorca_eco1 THREADS=8``,  06:38   3 min
from 06:35: own checks and their twins
whole sign-off run (``--record``)              07:32   54 min
power runs, supply check, tree report, link    08:52   80 min, the power
window, pictures                                       runs one at a time
=============================================  ======  ===================

The prerequisites are the patched copy, synthesis, the ECO stage, the
frozen start database, the GDS, routed timing, the hand-off views, the
exceptions check, the ECO picture and the leaf arrivals.

Under ``-j3`` the make's two calls into the released chip's build (its ECO
stage, and its extracted wires for the leaf arrivals) ran at once and raced
on a stamp file (``rm: cannot remove 'build/stamps/synth.sha.new'``), which
stopped the make before it had done anything. The serial call found every
prerequisite done, since nothing had changed. c6800ed orders the two calls,
so that ``-j3`` works again; it came after 924b567 and is not in the
release.

Revision 2's layout repeats the working build's of b5fc243 and the first
attempt's to the byte (final.def SHA-256 342acdaf..., final.v 48f2074c...).
The whole run gave SIGNOFF PASS::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 352 s
    PASS  equiv        6 of 6 items passed, 355 s
    PASS  frozen       7 of 7 items passed, 428 s
            note: placement: frozen.except allows 159 changes
            note: clock_tree: frozen.except allows 16 changes
    PASS  slack        78 of 78 items passed, 453 s
    PASS  coverage     3 of 3 items passed, 580 s
    PASS  ir           2 of 2 items passed, 2128 s
    PASS  gatesim      24 of 24 items passed, 2458 s
    PASS  mutants      2 of 2 items passed, 2730 s
    PASS  rtl          7 of 7 items passed, 2944 s
            note: not a full proof: 198 of 52399 compare points rest on 20000 random cycles ...
    PASS  lvs          27 of 27 items passed, 3079 s
    PASS  drc          3 of 3 items passed, 3246 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=94673 cell_area_um2=1.9205e+06 wire_length_um=7.3739e+06
      power_mw=136.67 setup_slack_ns=0.15121 hold_slack_ns=0.079222 ...
    SIGNOFF PASS minorca_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Frozen and goals, from the run's report:

==========================  ========  ==========
figure                      measured  goal
==========================  ========  ==========
cells moved                 0         at most 0
cells resized               0         at most 0
cells added                 300       at most 900
cells removed               159       at most 650
nets routed again           907       at most 2,000
==========================  ========  ==========

Ports, pins, pin order, outline, placement and clock tree show 0 changes
beyond ``frozen.except``, which names no cell that did not change. Coverage
is 99.2% of lines and 98.9% of branches, and the mutants 27 of 30 and 14 of
20 (control mutant 93 survives, as in the working build). The recorded
figures equal the committed ``minorca_eco1`` rows. Own checks on the final
netlist::

    eco-except-check: the committed exceptions match the layout stage's removed cells
    check-floorplan: passed
    check-floorplan-bad: the check failed, as it must
    scan shift: PASS, 3 s
    scan capture: PASS, 29 s
      core_clk, 10 captures: 155860 bits compared, 18433 changed by the capture, 7040 masked, 0 wrong
    reset unknowns: PASS, 1 s
    memory BIST: PASS, 3 s
    (each bad twin of these failed, as it must)
    power grid: worst drop: bist.fast VSS, 8.93 mV (0.676% of 1.32 V) at FILLER_75_3104 (1830, 627)
    power grid: worst density: bist.fast VDD Metal1 rail, 46.6% of the limit at (2795, 2385) followpin
    power grid: pass
    (six bad twins of the supply check failed, as they must)
    pass earliest change 0.304 ns at link_out_data[2], at least 0
    pass latest settling 3.754 ns at link_out_data[11], at most 5.000
    link-window-bad: the check failed on a forwarded clock 5 ns late, as it must
    tree-report-bad: the report failed, as it must

The make ended at 08:52 with ``git status`` empty in the clone, so the
leaf-arrival table, the ECO picture, the tree report (the master-times SRAM
5 ps late at the fast corner, as on the released chip), the link window and
the pictures under runs/minorca_eco1 equal the committed files.

Compact derivative
------------------

Clone ``r14c``, started at 03:04: the layout stages and hand-off views
(``make -j2 CHIP=minorca_compact THREADS=8 finish gds routed-timing handoff
check-floorplan check-floorplan-bad model``, at a lowered priority) and the
own checks of the final netlist with their twins ended at 03:28. ``make -j3
signoff CHIP=minorca_compact THREADS=8`` started at 04:23, once the
released chip's whole run had ended, and its whole run was stopped by the
full disk at 04:36. The same command, started again at 05:04, found the
layout stages and own checks done and ran the whole sign-off from the
start (05:05 to 06:04); the rest of its make (power runs, supply check,
tree report, link window, pictures) ended at 06:44.

The layout repeats release 1.1's (final.v SHA-256 fb3572fb..., final.def
928363ab...). The whole run gave SIGNOFF PASS::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 293 s
    PASS  bench        16 of 16 items passed, 363 s
    PASS  slack        78 of 78 items passed, 490 s
    PASS  ir           2 of 2 items passed, 2150 s
    PASS  drc          3 of 3 items passed, 2398 s
    PASS  mutants      2 of 2 items passed, 2561 s
    PASS  rtl          7 of 7 items passed, 2736 s
    PASS  lvs          27 of 27 items passed, 3522 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... die_area_um2=8.3276e+06 core_area_um2=4.8595e+06
      cell_area_um2=1.9211e+06 wire_length_um=7.4415e+06 power_mw=136.69
      period_ns=8.474 setup_slack_ns=0.69671 hold_slack_ns=0.077041 ...
    SIGNOFF PASS minorca_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its recorded figures equal the committed rows, and its tree report, link
window, routed-timing summary and pictures equal the committed files (the
clone's ``git status`` was empty when its make ended). Own checks::

    check-floorplan: passed
    check-floorplan-bad: the check failed, as it must
    scan shift: PASS, 2 s
    scan capture: PASS, 29 s
      core_clk, 10 captures: 155700 bits compared, 20334 changed by the capture, 7040 masked, 0 wrong
    reset unknowns: PASS, 2 s
    memory BIST: PASS, 3 s
    (each bad twin of these failed, as it must)
    power grid: worst drop: bist.fast VSS, 8.68 mV (0.657% of 1.32 V) at FILLER_59_3462 (2004, 567)
    power grid: worst density: bist.fast VSS Metal1 rail, 50.3% of the limit at (339, 1293) followpin
    power grid: pass
    (six bad twins of the supply check failed, as they must)
    pass earliest change 0.306 ns at link_out_valid, at least 0
    pass latest settling 3.579 ns at link_out_data[13], at most 5.000
    link-window-bad: the check failed on a forwarded clock 5 ns late, as it must
    tree-report-bad: the report failed, as it must

Release bars
------------

The release bars run one at a time, each in the clone whose make signoff
built and recorded the level, once that make has ended and no other whole
run is going. ``make release CHIP=minorca_compact THREADS=8`` in clone
``r14c`` ran from 07:33, when revision 2's whole run had ended, to 08:18,
and gave SIGNOFF PASS with nothing open; it compared the 19 recorded
figures with the clone's runs/signoff.csv, which holds the committed rows::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 215 s
    PASS  bench        16 of 16 items passed, 285 s
    PASS  slack        78 of 78 items passed, 414 s
    PASS  ir           2 of 2 items passed, 2215 s
    PASS  drc          3 of 3 items passed, 2305 s
    PASS  mutants      2 of 2 items passed, 2448 s
    PASS  rtl          7 of 7 items passed, 2693 s
    PASS  lvs          27 of 27 items passed, 2714 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS minorca_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Revision 2's, ``make release CHIP=minorca_eco1 THREADS=8`` in clone
``r14a``, ran from 08:52, when its make had ended, to 09:51, and gave
SIGNOFF PASS with nothing open, its frozen table and ECO goals included::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 254 s
    PASS  bench        17 of 17 items passed, 270 s
    PASS  frozen       7 of 7 items passed, 402 s
    PASS  slack        78 of 78 items passed, 408 s
    PASS  coverage     3 of 3 items passed, 527 s
    PASS  ir           2 of 2 items passed, 1346 s
    PASS  drc          3 of 3 items passed, 2430 s
    PASS  gatesim      24 of 24 items passed, 2527 s
    PASS  mutants      2 of 2 items passed, 2816 s
    PASS  rtl          7 of 7 items passed, 3032 s
    PASS  lvs          27 of 27 items passed, 3530 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS minorca_eco1: 31 passed; not applicable: rebuilt, levels, faults

The released chip's, ``make release THREADS=8`` in the same clone, ran
from 09:51 to 10:50 and gave SIGNOFF PASS with nothing open::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 296 s
    PASS  slack        78 of 78 items passed, 566 s
    PASS  ir           2 of 2 items passed, 1842 s
    PASS  gatesim      22 of 22 items passed, 2051 s
    PASS  drc          3 of 3 items passed, 2300 s
    PASS  mutants      2 of 2 items passed, 2312 s
    PASS  rtl          7 of 7 items passed, 2448 s
    PASS  lvs          27 of 27 items passed, 3523 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS minorca: 30 passed; not applicable: frozen, rebuilt, levels, faults


Extra DRC rules
---------------

The sign-off command's drc check with the kit's extra rules on
(``signoff run signoff/CHIP_extra_rules.toml --only drc``, as ``make
drc-extra`` runs it, but with ``-j 3`` and an output folder outside the
clones) ran in clones of 924b567 whose build folder is a link to a release
clone's, one such run at a time beside the release runs: two of them beside
a whole sign-off run filled the machine's 47 GB at 03:38, and the later one
was stopped. With ``-j 3`` the command splits the kit's full deck into six
parts that run side by side. The kernel was told to end these runs first if
memory ran out.

=================  ==================  ==========  ======================
level              GDS                 took        result
=================  ==================  ==========  ======================
revision 2         clone ``r12a``      2 h 10 min  PASS, 3 of 3 items
                   (2101223), the
                   same objects as
                   ``r14a``'s
derivative         clone ``r14c``      1 h 36 min  PASS, 3 of 3 items
released chip      clone ``r12a``      not ended   full deck 0 markers;
                   (2101223), the                  the run was stopped
                   same objects as                 by the session's end
                   ``r14a``'s                      in its last part
=================  ==================  ==========  ======================

Revision 2's run (05:05 to 07:15, after its first start was stopped by the
full disk) gave::

    PASS  drc          3 of 3 items passed, 7807 s
            note: not counted: 911 markers inside black boxes, where a bond pad meets its I/O cell
              (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    SIGNOFF PARTIAL minorca_eco1_extra_rules (not signed off): 1 passed; not run: ...

It ran 863 rules and the density table. The six parts of the full deck
report 0 markers over 292 rules, and the 911 ``Pad.fR`` markers (the kit's
recommended 7 um exit length of a pad's metal) lie where the kit's bond pad
meets its I/O cell, as in every sign-off run's standard deck. The GDS that
it read was built by the first attempt's clone: ``strmcmp`` finds it equal,
object by object, to the one that clone ``r14a`` built from 924b567, and
finds the released chip's GDS different from it.

The derivative's run (07:15 to 08:51, on its own release GDS) gave::

    PASS  drc          3 of 3 items passed, 5755 s
            note: not counted: 911 markers inside black boxes, where a bond pad meets its I/O cell
              (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

with the same 863 rules, the full deck's 292 at 0 markers in its six parts.

The released chip's extra-rule run on the first attempt's GDS (the same
objects as ``r14a``'s, by ``strmcmp``) ran the kit's full deck on one core
from 21:45 to 02:09 on 2026-12-24: 292 rules, 0 markers, 15,828 s and 13.7
GB. The density table and the front-end and well tables of the standard
deck had no marker, and its back-end table was still going when the
session's end stopped the run at 02:42, so the command gave no verdict.
The back-end table is the one that every whole sign-off run of the
released chip passes. A full run of the released chip's with the extra
rules, on clone ``r14a``'s GDS, started at 08:51 after the derivative's and
had not ended when this record was written.

First attempt, from 2101223
---------------------------

The first runs of release 1.2 were made from fresh clones of 2101223 on
2026-12-24, in the same way. The released chip gave SIGNOFF PASS (29
passed, lock compared; whole run 53 minutes) and the derivative SIGNOFF
PASS (29 passed), each with the figures and own-check results given below
for 924b567. Revision 2's whole run gave SIGNOFF FAIL on two checks that
could not run::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/minorca_eco1/flow/start.odb
    ERROR goals        3 of 8 items passed, 0 s
            error cells_moved: this run measured no figure cells_moved; ...
    SIGNOFF FAIL minorca_eco1 (not signed off): 28 passed; failed: frozen, goals; not applicable: rebuilt, levels, faults, record

The frozen start database is made by a rule of its own that make signoff
did not ask for, and the working build had it from an earlier step. Without
it the frozen check cannot run, and the ECO's goals have no figures, since
the frozen check measures them. ad3257d makes revision 2's make signoff
build the database and lets ``make signoff CHIP=minorca_eco1`` build from
an empty folder on its own, so every level was run again from a later
commit. The derivative's release bars on the 2101223 build (SIGNOFF PASS,
30 passed, nothing open) do not count for the release.

Not run or not judged
---------------------

A complete extra-rule run of the released chip (above).
The stricter antenna deck was run only on the release 1.0 GDS. Crosstalk,
simultaneous switching of the output pads, dynamic drop and the pads' own
current are not analysed.
