Review of the pin-defect mends
==============================

Two reviewers read the mends of the six defects at the pins against the
requirements, the specification and the interface and unit chapters, one
for the trigger path and one for the register ring, and worked concrete
cases through them. They found six faults (Design review, R42 to R47). Four
are mended in the RTL that every level is built from (82a6adf and 4f352b2),
and two in the documents. Each mend has new scenarios in an existing run of
the top-level testbench, written by others than the RTL's authors from the
review's cases and the rules that the specification now states. Times are
UTC on 2026-12-26, on one machine of 15 cores.

Faults and tests
----------------

===  ==========================================  ===================  =============================  ==========
ID   fault                                       test (run)           before the mend                after
===  ==========================================  ===================  =============================  ==========
R42  records of the last interval stranded in    three pause rounds   52 of 100, 64 of 200 and 100   all left
     the heap across a pause of 2^39 ticks:      with a quiet         of 100 records still held at   before the
     first master marker out of sequence,        channel (``lock``)   the second pulse;              second
     channel markers 5 us late, the quiet                             ``HEAP_OCCUPANCY`` the same    pulse; 0
     channel's marker lost                                            after the drain
R43  dead-time flag kept across the pause        pause case           ``DROP_DEAD_TIME`` 338         337, the
                                                 (``dead_time``)      against the model's 337        trigger sent
R45  refused write made when ``core_clk``        restart sweep        37 points from 55.69 to 58.74  none
     starts again 55.7 to 58.8 ``ring_clk``      (``ring``)           ring cycles answered ``10``
     cycles after the start bit                                       with the write made
R46  ring reset with ``core_clk`` stopped in     ring reset with the  4 cases: a refused write of    none
     mid-access                                  clock stopped, both  ``CHANNEL_ENABLE`` or
                                                 parities (``ring``)  ``SCRATCH`` made
===  ==========================================  ===================  =============================  ==========

R44 (the ``DROP_LATE`` row of the interface chapter) and R47 (the
specification against the interface chapter on a refused frame) are mended
in the documents.

The mends:

* 82a6adf, R42 and R43: a master length of 2^38 ticks or more opens a pause
  step. Every locked channel loses lock, the watermark takes the last
  master time before the pause, no channel locks until the heap is empty
  and nothing waits or is in flight, and then the watermark takes the
  latest master time and every dead-time flag is cleared. The watermark's
  take of a backward result after any master marker (7ecf425) is gone.
  3 flops.
* 4f352b2, R45 and R46: the ring closes the request's open flag at its
  55th cycle, four before the answer is due, and the core returns whether
  it made the access; an access that found the flag closed is answered
  ``10``. The ring reset clears the core's side of the handshake
  asynchronously and is released through a ``core_clk`` reset
  synchronizer. 2 flops. A scratch bench of ``reg_ring`` and ``reg_file``
  alone, not kept, swept stop and restart times over 9,581 cases: it
  found 575 refused writes made before the mend. After it 238 remain,
  each with the clock stopped inside the stated window, where they were
  made before the mend as well.
* 5c525b1: revision 2's patches rewritten to apply exactly.

The eleven runs pass on the mended RTL, and revision 2's twelve. On the
loaded machine they take about 45 s together (about 30 s before); the
runs' own time limits were raised for the longer ``lock`` and ``dead_time``.

Weaknesses the reviewers or the mends' authors found and left:

* A ring reset asserted in the core cycle of an access may or may not let
  that access complete, as for any reset asserted asynchronously.
* The link FIFOs' core sides see ``link_rst_n`` only through
  synchronizers, so a link reset made entirely while ``core_clk`` is
  stopped must be joined by a core reset; the specification says so and no
  test covers it.
* The bench's check that a read is never answered ``01`` with another
  register's value never fired on the RTL before the mend, so it is not
  shown to fail.

Sign-off's bench, coverage and mutant checks
--------------------------------------------

In the continuous-integration clone of 04a29c0 the eleven runs pass with
26 of 30 and 17 of 20 mutants caught and 99.3% of lines and 99.0% of
branches covered; revision 2's twelve (``signoff run
signoff/minorca_eco1.toml --only lock,design,bench,coverage,mutants``)
catch 26 of 30 and 16 of 20. The new draw holds survivors 107 and 110,
whose reasons the test plan gives, and no longer 106, 108 and 109.

Continuous integration (``.ci/run``) passed from a fresh clone of 3594ed6
with an empty HOME in 1,532 s, beside a whole sign-off run. A first attempt
failed in synthesis because it was started with an emptied environment,
which has no PDK_ROOT; that was the way it was started, not the project.

Layouts of the mended RTL
-------------------------

Clones ``r19a`` (released chip, ``THREADS=8``) and ``r19c`` (derivative,
``THREADS=6``) of 04a29c0, with empty build folders, built their layouts
side by side from 04:53; both were routed by 05:05 and their routed timing
and GDS made by 05:30. The released chip synthesizes to 98,686 cells
(sign-off's count; 18,679 flops) against 98,254 before.

=======================  ===================  ===================
routed, extracted        released chip        derivative
=======================  ===================  ===================
setup, slow (ns)         +0.190               +0.131
hold, fast (ns)          +0.089               +0.086
router violations        0                    0
global-route overflow    152 tracks, 134      326 tracks, 288
                         edges                edges
=======================  ===================  ===================

The released chip's whole run (``make -j3 signoff THREADS=8``, from 05:33)
passed every check but one::

    PASS  slack        78 of 78 items passed, 1095 s
    PASS  drc          3 of 3 items passed, 2934 s
    ERROR lvs          21 of 22 items passed, 4861 s
            error run: magic had not finished after 60 minutes (patience = 3 triples every time-out)
    SIGNOFF FAIL minorca (not signed off): 28 passed; failed: lvs; not applicable: frozen, rebuilt, levels, faults, record

The layout extraction of LVS runs flat on one core. It took 58 minutes in
the released chip's signed-off run of 5c81372 and 52 in the derivative's,
so the limit of 60 minutes at the default patience was always close, and
here the continuous-integration script ran during the extraction's first
quarter hour and the derivative's whole run during its last ten minutes. Each level's
configuration now sets ``patience = 6`` (812b846), which doubles every
tool's time-out and changes no check. The derivative's run, started at
06:47 while the released chip's extraction ran, was stopped after 20
minutes so that it too would run with the new setting.

The clone was brought to 812b846 and ``make -j3 signoff THREADS=8`` ran
again from 07:09 on the same layout. This time the extraction took 58
minutes and the run passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 433 s
    PASS  slack        78 of 78 items passed, 1027 s
    PASS  drc          3 of 3 items passed, 2824 s
    PASS  mutants      2 of 2 items passed, 3731 s
    PASS  lvs          27 of 27 items passed, 5117 s
    SIGNOFF PASS minorca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================================  ==========================  ==========================
figure                                      mended RTL (5c81372)        review's mends (812b846)
==========================================  ==========================  ==========================
setup / hold slack (sign-off)               +0.329 / +0.107 ns          +0.379 / +0.110 ns
cells after synthesis (sign-off's count)    98,254                      98,686
standard-cell area                          2.142 mm2                   2.118 mm2
scan flops                                  18,674                      18,679
global-route overflow                       103 tracks on 94 edges      152 tracks on 134 edges
BIST power, typical                         137.9 mW                    139.5 mW
sign-off drop at 1.0 times (VDD; VSS)       not recorded here           0.537%; 0.543%
mutants caught (all; control)               26 of 30; 16 of 20          26 of 30; 17 of 20
==========================================  ==========================  ==========================

The derivative's whole run (``make -j3 signoff CHIP=minorca_compact
THREADS=6`` in ``r19c``, brought to 812b846, from 07:39, half an hour
behind the released chip's, with the kernel told to end it first if memory
ran out) failed one check::

    PASS  slack        78 of 78 items passed
    FAIL  electrical   29 of 37 items passed, 1965 s
            fail slew/func/typ_1p20V_25C: 1 pins over; worst u_core.u_heap.g_levels[8].u_level.g_ram.g_level8.u_level8_ram.u_macro/A_DIN[30] 0.4767 ns (at most 0.476)
            fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_core.u_heap.g_levels[8].u_level.g_ram.g_level8.u_level8_ram.u_macro/A_DIN[30] 0.4049 ns (at most 0.38)
    PASS  drc          3 of 3 items passed, 3464 s
    PASS  lvs          27 of 27 items passed, 4182 s
    SIGNOFF FAIL minorca_compact (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The same pin fails in every mode. The SRAM's Liberty allows 0.476 ns at the
typical corner and 0.38 ns at the fast one, and the net that drives that
data input ends the repair after routing over both; the slow corner
passes. It stands in signoff/pending. The next step is a scripted repair of
that net on the routed database and another whole run; with the make
stopped at the failure, the derivative's storm power, supply check, tree
report and output link window did not run. Setup +0.298 ns, hold +0.105
ns, 69.1% by the plan's definition, BIST 136.3 mW at the typical corner.

Revision 2
----------

Revision 2's patches apply exactly to the RTL of the review's mends
(5c525b1) and its twelve runs pass, with 26 of 30 and 16 of 20 mutants
caught. Its layout stage and whole run on the new released database were
not made in this session. Revision 2's make, which the released chip's
make starts at its end, is stopped at its sign-off command, because a third
whole run would not end within the session.

Not run or not judged
---------------------

* Revision 2's layout and whole run on the RTL of the review's mends.
* The derivative's supply check, tree report and output link window.
* The kit's extra DRC rules on these layouts.
* The review's mends were not reviewed again.

Supply check and power
----------------------

The released chip's make went on to the power runs and the supply check,
which passed::

    workload  corner   supply  core       drop VDD          drop VSS          worst density
    bist      slow     1.08 V   126.21 mW 7.24 mV (0.671%)  7.32 mV (0.678%)  38.3% VDD Metal1 rail
    bist      fast     1.32 V   198.12 mW 9.14 mV (0.692%)  9.30 mV (0.704%)  49.6% VDD Metal1 rail
    storm     typical  1.20 V   137.36 mW 7.38 mV (0.615%)  7.42 mV (0.618%)  42.6% VDD Metal1 rail
    power grid: pass

At the typical corner BIST draws 139.5 mW, 123.5 mW of it on the core
supply, and the storm 177.3 mW, of which 109.9 mW on the core supply and
67.4 mW in the output pads. BIST is the peak load of the core supply, which
the drop and density targets judge. The README had given the storm as 112.5
mW until now; that figure was BIST's at the slow corner (the released
chip's run of 5c81372 measured the storm at 175.9 mW, 108.5 mW of it on
the core supply).

The make's tree report and output link window of the released chip then
passed, with their bad-input twins failing: every SRAM clock leads its
read-data registers at every corner, but the master-times SRAM by only 1 ps
and heap level 9's by 7 ps at the fast corner (48 ps least on the layout of
5c81372); the output link changes 0.278 ns after the forwarded clock's edge
at the earliest and settles 3.779 ns after it at the latest.
