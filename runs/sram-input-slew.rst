SRAM input slews at every corner
================================

The derivative's whole run of 812b846 failed sign-off's electrical check on
one pin (runs/review-mends.rst)::

    FAIL  electrical   29 of 37 items passed, 1965 s
            fail slew/func/typ_1p20V_25C: 1 pins over; worst u_core.u_heap.g_levels[8].u_level.g_ram.g_level8.u_level8_ram.u_macro/A_DIN[30] 0.4767 ns (at most 0.476)
            fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_core.u_heap.g_levels[8].u_level.g_ram.g_level8.u_level8_ram.u_macro/A_DIN[30] 0.4049 ns (at most 0.38)

Times are UTC on 2026-12-26, on one machine of 15 cores.

Cause
-----

The net (``net24639``) is driven by a ``sg13g2_buf_16`` that the repair
placed above heap level 8's SRAM, while the SRAM's pins lie on its lower
edge. The route runs 1.42 mm, west round the end of the SRAM and back along
its lower edge, on Metal2 to Metal5, with 0.216 pF of wire at the fast
corner. The slew is set by the wire's resistance, not by the driver. The
SRAM's Liberty allows 0.5952, 0.476 and 0.38 ns at the slow, typical and
fast corners. At the slow corner the pin reads 0.5669 ns and passes. The
path has 5.6 ns of setup slack.

The repair after routing (``12_eco``) reads the layout tool's own
extraction at the slow and fast corners. That extraction gives such a net
less delay than sign-off's, and no step of the flow read the typical corner
at all. The hold pass that follows it reads wires extracted as sign-off
extracts them, but checks only hold.

Fix
---

6f47162 adds a last pass to the repair stage (``flow/eco_slew.tcl``). The
hold-repaired database is extracted as sign-off extracts it, at the slow,
typical (nominal) and fast corners, and every SRAM input that a cell drives
is checked in the func, mbist and shift modes. An input within 5% of its
limit at any corner gets a ``sg13g2_buf_2`` beside the pin, just outside
the SRAM's pin edge, placed and routed incrementally. With no such pin the
database is saved as it is.

Tried on the two routed databases of the last runs, before it was
committed:

=================================  ============================  ============================
                                   derivative (r19c)             released chip (r19a)
=================================  ============================  ============================
inputs checked (screened)          1,651 (16)                    1,651 (7)
within 5% of a limit               A_DIN[30] of heap level 8:    A_ADDR[8] of pending B:
                                   0.5669 / 0.4768 / 0.4049 ns   0.5946 ns against 0.5952
                                   (slow / typ / fast)           (slow)
buffer, and its net to the pin     ``sram_slew31149``, 30 um     ``sram_slew27406``, 32 um
router violations after            0                             0
the derivative checked again       nothing within 5%
=================================  ============================  ============================

The check's slews equal sign-off's to four digits on the derivative's pin.
The pass takes about 30 s a chip, most of it in the extraction, plus an
incremental route when a buffer is added. The released chip's pin passed
sign-off with 0.6 ps to spare; it is buffered as well, so both chips were
laid out again from the repair stage.

Runs
----

Clones of 6f47162 took copies of the build folders of r19a and r19c, whose
stages up to routing have the same inputs, so make redid the repair stage
and everything after it. ``r20a`` (released chip, ``THREADS=8``) and
``r20e`` (revision 2, ``THREADS=8``) both rebuilt the released chip's
repair stage, and their ``12_eco.odb`` files are identical (same SHA-256),
so revision 2's layout stage starts from the database that ``r20a`` signed
off.

The released chip's whole run (``make signoff THREADS=8`` in ``r20a``, from
12:06) passed::

    PASS  electrical   37 of 37 items passed, 604 s
    PASS  slack        78 of 78 items passed, 620 s
    PASS  drc          3 of 3 items passed, 2920 s
    PASS  lvs          27 of 27 items passed, 5102 s
    SIGNOFF PASS minorca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its setup and hold slack (+0.379 and +0.110 ns) and the other recorded
figures are those of r19a. The standard-cell area rose from 2,117,740 to
2,117,750 um2 and the wire length from 7,967,260 to 7,967,290 um.

The derivative's whole run (``make -j3 signoff CHIP=minorca_compact
THREADS=6`` in ``r20c``) was first started at 3242e1f and stopped at 13:05,
21 minutes in, once its electrical check had ended::

    FAIL  electrical   37 of 38 items passed, 1158 s
            fail pending/*: nothing fails under the pending row minorca_compact:electrical: remove the row

Every slew, capacitance and fanout item passed, and the check failed only
because the pending row still stood. The row was removed (69f139b) and the
run started again at 13:07. It passed::

    PASS  electrical   37 of 37 items passed, 976 s
    PASS  slack        78 of 78 items passed, 991 s
    PASS  drc          3 of 3 items passed, 3568 s
    PASS  lvs          27 of 27 items passed, 4319 s
    SIGNOFF PASS minorca_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ========================  ========================
derivative                             r19c (812b846)            r20c (69f139b)
=====================================  ========================  ========================
electrical                             29 of 37, one pin over    37 of 37
                                       at typ and fast
setup / hold slack (sign-off)          +0.298 / +0.105 ns        +0.298 / +0.105 ns
standard-cell area                     2,112,810 um2             2,112,820 um2
wire length                            8,181,320 um              8,181,340 um
BIST power, typical                    136.3 mW                  136.3 mW
verdict                                SIGNOFF FAIL, 28 passed   SIGNOFF PASS, 29 passed
=====================================  ========================  ========================

Revision 2's make in ``r20e`` first stopped at ``eco-except-check``: on
the new base its layout stage removes 170 cells, not the 178 of the
committed list, because the old read multiplexer's cells carry other
synthesized names. The list was regenerated with ``make CHIP=minorca_eco1
eco-except`` (3242e1f). The second run was started at 12:10, four minutes
after the released chip's, and the two sign-off commands together reached
45 GB of the machine's 47. The kernel ended revision 2's command at 12:26,
as it had been told to choose that one first, after its slack check had
passed. The released chip's supply check and later steps were also stopped
at 13:54 to leave room for the derivative's and revision 2's commands, and
were run again alone from 14:30. The third run of revision 2, from 13:33
at 69f139b, passed::

    PASS  frozen       7 of 7 items passed, 579 s
    PASS  electrical   37 of 37 items passed, 1073 s
    PASS  slack        78 of 78 items passed, 1138 s
    PASS  drc          3 of 3 items passed, 3833 s
    PASS  lvs          27 of 27 items passed, 4903 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS minorca_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Its goals: 313 cells added (at most 900), 170 removed (at most 650), 936
nets routed again (at most 2,000), no cell moved or resized. Setup +0.379
ns and hold +0.110 ns, the released chip's figures, since the change's
paths have more slack than the chip's worst.

The released chip's remaining steps, run again alone from 14:30 to 16:25,
passed with its earlier figures: storm 177.3 mW at the typical corner
(109.9 mW on the core supply), worst drop 0.704% and density 49.6% (BIST,
fast), least SRAM clock lead 1 ps (fast, the master-times SRAM) and output
link window 0.278 / 3.779 ns.

Revision 2's make went on to its supply check (worst drop 0.705%, density
49.7%, both BIST at the fast corner), tree report (least SRAM clock lead 1
ps, the master-times SRAM at the fast corner, as on the released chip),
output link window (0.268 / 3.778 ns) and leaf arrivals (the sinks that
share a leaf with the new flops see their clock 15 to 93 ps later at the
slow corner), all passing.

The derivative's make went on to the storm's power, the supply check, the
tree report and the output link window, all passing:

==========================================  ==========================
derivative, after sign-off (r20c)           result
==========================================  ==========================
storm power, typical                        174.2 mW, 107.2 on the
                                            core supply
worst drop at 1.25 times                    0.639% (VSS, BIST, fast)
worst current density at 1.25 times         48.7% (Metal1 rail, BIST,
                                            fast)
least SRAM clock lead                       76 ps (fast, heap level 6)
output link window                          0.265 / 3.522 ns
==========================================  ==========================

Continuous integration (``.ci/run``) passed from a fresh clone of 6f47162
with an empty HOME in 1,260 s, from 11:46, beside the released chip's and
revision 2's layout steps, and again from a fresh clone of c7d624b in 1,551
s, from 15:33, beside the released chip's and revision 2's last steps.

Not run or not judged
---------------------

* The kit's extra DRC rules on these layouts.
* The slew pass's agreement with sign-off on pins other than the one it was
  written for.
