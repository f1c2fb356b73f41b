Release 1.1
===========

Release 1.1 holds two chips built by the same flow: the released chip
(``minorca``) rebuilt after the flow was split into one set of scripts with
a file of settings for each chip, and the compact derivative
(``minorca_compact``) in a die of 8,327,611 um\ :sup:`2`. Each was built
with ``make signoff`` from a clean checkout in a build folder that started
empty, and then judged with the release bars (``make release``,
``signoff run --release``).

Released chip
-------------

A clean checkout of 74d4d05 and an empty build folder,
``make -j3 signoff THREADS=8``, on 2026-12-24 (UTC):

=======================================  ==========  ==========
step                                     ended       took
=======================================  ==========  ==========
synthesis and the two Murphi models      05:10       1 min
layout flow to the routed database       05:15       5 min
GDS with seal ring and fill              05:21       6 min
routed timing and the hand-off views     05:28       7 min
own checks on the final netlist, and     05:29       2 min
their bad-input twins
whole sign-off run (``--record``)        06:37       68 min
storm power and drop                     06:48       11 min
=======================================  ==========  ==========

The whole sign-off run gave SIGNOFF PASS::

    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    6 of 6 items passed, 69 s
    PASS  antenna      1 of 1 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 322 s
    PASS  crossings    18 of 18 items passed, 326 s
    PASS  bench        16 of 16 items passed, 336 s
    PASS  placement    3 of 3 items passed, 375 s
    PASS  grid         11 of 11 items passed, 493 s
    PASS  parasitics   3 of 3 items passed, 582 s
    PASS  electrical   37 of 37 items passed, 587 s
    PASS  slack        78 of 78 items passed, 596 s
    PASS  corners      18 of 18 items passed, 596 s
    PASS  coverage     3 of 3 items passed, 597 s
    PASS  exceptions   3 of 3 items passed, 1130 s
    PASS  clocks       35 of 35 items passed, 1131 s
    PASS  constrained  33 of 33 items passed, 1131 s
    PASS  sdc          40 of 40 items passed, 1132 s
    PASS  power        5 of 5 items passed, 1200 s
    PASS  macros       15 of 15 items passed, 1919 s
    PASS  ir           2 of 2 items passed, 1982 s
    PASS  routing      6 of 6 items passed, 2472 s
    PASS  drc          3 of 3 items passed, 2544 s
    PASS  gatesim      22 of 22 items passed, 2598 s
    PASS  mutants      2 of 2 items passed, 2843 s
    PASS  rtl          7 of 7 items passed, 3127 s
    PASS  lvs          27 of 27 items passed, 3757 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_ideal_cycles_per_segment=4 bench_core_cycles_per_segment=4
      bench_bist_cycles=5182 synth_cells=94772 die_area_um2=9.7974e+06
      core_area_um2=5.9998e+06 cell_area_um2=1.9185e+06 wire_length_um=7.3361e+06
      power_mw=136.58 period_ns=8.474 setup_slack_ns=0.15123 hold_slack_ns=0.079221
      timed_endpoints=1.6885e+05 exceptions=21 excepted_endpoints=99188
      max_delays_ns=238.47 multicycles=3
    SIGNOFF PASS minorca: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to compare, because the checkout stood where the
locked copies of the specification's limits could not be found beside it;
the release run below compared them. The 17 figures that ``--record`` wrote
into runs/signoff.csv are those of release 1.0 to the last digit, and the
flow's routed timing (runs/routed-timing.txt) is unchanged, so the split of
the flow left the released chip as released.

The supply check at three corners was not in 74d4d05. The make target
stopped at it, because the checkout had been moved to 957cb7c while the
storm's run was going, and its remaining steps (the four power and drop runs
at the slow and fast corners, the supply check and its bad twins, the drop
pictures, the tree report, the output link window and the pictures) then
ran from 957cb7c on the same build folder, which changes no built file::

    power grid: worst drop: bist.fast VSS, 8.92 mV (0.676% of 1.32 V) at FILLER_75_3104 (1830, 627)
    power grid: worst density: bist.fast VDD Metal1 rail, 46.5% of the limit at (2795, 2385) followpin
    power grid: pass

The six rows equal those of the run record "Supply at three corners".

The tree report and the output link window of the same build::

    pass earliest change 0.303 ns at link_out_data[2], at least 0
    pass latest settling 3.746 ns at link_out_data[11], at most 5.000
    tree-report-bad: the report failed, as it must
    link-window-bad: the check failed on a forwarded clock 5 ns late, as it must

runs/clock-trees.txt came out equal to release 1.0's, so the master-times
SRAM is still clocked 6 ps after its first read-data register at the fast
corner. Every bad twin of the supply check failed as it must, in its six
cases, and the drop pictures now show BIST at the fast corner.

The release bars (``make release``, ``signoff run signoff/minorca.toml
--release``) judged the same build folder from a checkout of 957cb7c and
gave SIGNOFF PASS with nothing open, the lock compared and every recorded
figure equal to the record::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          27 of 27 items passed, 2897 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS minorca: 30 passed; not applicable: frozen, rebuilt, levels, faults

Compact derivative
------------------

A clean checkout of d489926 and an empty build folder, with the layout
stages at six threads (``make finish gds routed-timing handoff`` and the own
checks, 06:10 to 06:36), then ``make -j3 signoff CHIP=minorca_compact
THREADS=8``, whose whole sign-off run took 06:37 to 07:45. The layout
repeats the one of c024406 in the working build folder to the last byte of
its DEF and netlist (final.v SHA-256 fb3572fb7c1719c5...).

The run passed 28 checks and failed DRC on two global density rules::

    PASS  slack        78 of 78 items passed, 819 s
    PASS  lvs          27 of 27 items passed, 3459 s
    FAIL  drc          3 of 5 items passed, 3101 s
            fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
    SIGNOFF FAIL minorca_compact (not signed off): 28 passed; failed: drc

The density report gave GatPoly 14.69% and Metal2 33.51%, where the released
chip has 16.82% and 36.60%. The fill is drawn only outside the cell rows and
the pad cells, and the derivative's denser core and relatively wider pad
ring leave less such room: its 25,039 Activ and GatPoly fill cells put
GatPoly on 1.43% of the die, its Metal2 fill 17.4%. For the derivative alone
(f34dbd4), Metal2 fill now stands at the filler's minimum space of 0.42 um,
and each Activ square gets a GatPoly bar 3.0 um wide and 3.8 um tall instead
of 1.4 by 3.4 um, at a footprint of 8.0 by 5.0 um. Counted from the fill
cells of the new GDS, that adds 2.2 points of Metal2 and 1.3 of GatPoly and
takes 0.7 from Activ. The sign-off command's DRC check alone
(``--only drc``) on the new GDS then passed::

    Activ      Density % = 36.80%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 16.03%  [Min = 15.00%]
    Metal2     Density % = 35.73%  [Min = 35.00%,  Max = 60.00%]
    PASS  drc          3 of 3 items passed, 1669 s

Figures of the first run, whose layout and netlist the denser fill leaves as
they are, in ns:

=======  ==============  ==============  ==============  ==============
mode     setup, slow     hold, slow      hold, typical   hold, fast
=======  ==============  ==============  ==============  ==============
func     +0.697          +0.311          +0.166          +0.077
shift    +7.711          +0.311          +0.166          +0.077
capture  +0.762          +0.311          +0.166          +0.077
mbist    +0.697          +0.311          +0.166          +0.077
=======  ==============  ==============  ==============  ==============

Power under BIST is 136.69 mW (56.85 mW in the SRAMs, 15.92 mW in the pads),
the sign-off drop 0.507% at 1.0 times, 112,163 placed cells with
1,921,141 um\ :sup:`2` of standard cells, and 7.44 m of wire. The own checks
on its final netlist passed, and every bad twin failed as it must::

    scan shift: PASS, 2 s
    scan capture: PASS, 58 s
      core_clk, 10 captures: 155700 bits compared, 20334 changed by the capture, 7040 masked, 0 wrong
    reset unknowns: PASS, 3 s
    memory BIST: PASS, 4 s

The supply check at three corners, on power and drop runs of the same
database made ahead of the second run::

      workload  corner   supply  core       drop VDD          drop VSS          worst density
      bist      slow     1.08 V   123.45 mW 6.71 mV (0.621%)  6.83 mV (0.632%)  39.2% VSS Metal1 rail at (339, 1293) followpin
      bist      typical  1.20 V   150.96 mW 7.49 mV (0.624%)  7.61 mV (0.634%)  43.5% VSS Metal1 rail at (339, 1293) followpin
      bist      fast     1.32 V   193.88 mW 8.53 mV (0.646%)  8.68 mV (0.657%)  50.3% VSS Metal1 rail at (339, 1293) followpin
      storm     slow     1.08 V   109.64 mW 6.04 mV (0.559%)  6.15 mV (0.569%)  35.4% VSS Metal1 rail at (2546, 1958) followpin
      storm     typical  1.20 V   134.15 mW 6.71 mV (0.559%)  6.83 mV (0.569%)  38.8% VSS Metal1 rail at (2546, 1958) followpin
      storm     fast     1.32 V   164.15 mW 7.45 mV (0.564%)  7.59 mV (0.575%)  43.4% VSS Metal1 rail at (2546, 1958) followpin
    power grid: worst drop: bist.fast VSS, 8.68 mV (0.657% of 1.32 V) at FILLER_59_3462 (2004, 567)
    power grid: worst density: bist.fast VSS Metal1 rail, 50.3% of the limit at (339, 1293) followpin
    power grid: pass

The floorplan chapter expected the worst rail near 53% from the released
chip's 39.9%. The drop is at most 0.657%, about the released chip's, and the
worst rail now lies beside the west ring. On the same layout, in an earlier
checkout, the tree report met the SRAM clock rule at every corner (least
lead 119 ps, heap level 9, fast corner) and the output link window was
0.306 ns earliest change and 3.579 ns latest settling. The placed timing,
tree report, output link window and pictures in runs/minorca_compact were
made on the working build folder's copy of that layout, whose DEF equals the
release build's, and give the same figures.

The second whole sign-off run (``make -j3 signoff CHIP=minorca_compact
THREADS=8``) started at 09:22 in the same build folder, whose GDS had been
redrawn with the denser fill at f34dbd4, from the same checkout moved to
04e1f02. It gave SIGNOFF PASS::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        78 of 78 items passed, 674 s
    PASS  drc          3 of 3 items passed, 2483 s
    PASS  lvs          27 of 27 items passed, 3846 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_ideal_cycles_per_segment=4 bench_core_cycles_per_segment=4
      bench_bist_cycles=5182 synth_cells=94772 die_area_um2=8.3276e+06
      core_area_um2=4.8595e+06 cell_area_um2=1.9211e+06 wire_length_um=7.4415e+06
      power_mw=136.69 period_ns=8.474 setup_slack_ns=0.69671 hold_slack_ns=0.077041
      timed_endpoints=1.6885e+05 exceptions=21 excepted_endpoints=99188
      max_delays_ns=238.47 multicycles=3
    SIGNOFF PASS minorca_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal the first run's, and d8e33c9 commits them to
runs/signoff.csv. The release run of the derivative (``make release
CHIP=minorca_compact`` from d8e33c9 on the same build folder) started at
10:35 and gave SIGNOFF PASS with nothing open::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          27 of 27 items passed, 3545 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS minorca_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The rest of its make signoff (power runs at three corners, supply check and
its six bad twins, tree report, output link window and their bad twins)
passed on the same build with the figures given above.

Not run or not judged
---------------------

The kit's extra DRC rules and the stricter antenna deck were not run on
either chip. Crosstalk, simultaneous switching of the output pads, dynamic
drop and the pads' own current are not analysed.
