Revision 2 sign-off
===================

``make -j4 signoff CHIP=minorca_eco1 THREADS=8`` ran in the working build
folder at b5fc243, on the released chip's database as make had built it from
this repository, from 18:10 to 19:40. It is a development run: release 1.2
asks for every level from a clean clone of one commit, which has not been
run. The sign-off command's verdict::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 273 s
            note: compared only with scan_en = 0
    PASS  bench        17 of 17 items passed, 309 s
    PASS  frozen       7 of 7 items passed, 523 s
    PASS  slack        78 of 78 items passed, 531 s
    PASS  ir           2 of 2 items passed, 2185 s
    PASS  drc          3 of 3 items passed, 2448 s
    PASS  gatesim      24 of 24 items passed, 2647 s
    PASS  mutants      2 of 2 items passed, 2909 s
    PASS  rtl          7 of 7 items passed, 3090 s
            note: not a full proof: 199 of 52399 compare points rest on 20000 random cycles
    PASS  lvs          27 of 27 items passed, 3177 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS minorca_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - revision 2
     - released chip (release 1.1)
   * - setup slack (worst mode, slow, OCV)
     - +0.151 ns
     - +0.151 ns
   * - hold slack (fast)
     - +0.079 ns
     - +0.079 ns
   * - cells synthesized, placed
     - 94,673, 112,538
     - 94,772, 112,397
   * - cells added, removed, moved, resized
     - 300, 159, 0, 0
     - 
   * - nets routed again
     - 907
     - 
   * - power of BIST on every SRAM (typical)
     - 136.67 mW
     - 136.6 mW
   * - static drop in sign-off's check (typical)
     - 0.52%
     - 
   * - ``bench_core_cycles_per_segment``
     - 4
     - 4
   * - line and branch coverage
     - 99.2%, 98.9%
     - 99.2%, 98.9%
   * - mutants caught (all, control)
     - 27 of 30, 14 of 20
     - 27 of 30, 15 of 20

The mutants are drawn from the patched RTL, so the sample differs from
revision 1's. Control mutant 93 (``heap_stage.sv``, ``a_before_record``
stuck at 1) survives here besides the five of revision 1, leaving 14 of 20,
at the bar of 70%. None of the survivors is in the register file or the new
logic.

The run's record rows were written to ``runs/signoff.csv`` under
``minorca_eco1``.

Own checks
----------

On the final netlist, in the same make signoff: scan shift through every
chain (chain 2 of 2,533 flops), scan capture, reset unknowns and memory BIST
passed, and each bad twin failed as it must. The floorplan and scan check
passed on the final DEF, and the committed frozen exceptions matched the
stage's list.

The supply check first could not judge the run (exit status 2, and so the
bad twin too), because it required all six runs to have read the same
databases, while the whole sign-off run of an ECO also reads the frozen
start. It now requires every run's databases to be among those of the run
that reads the most (4b6b460), and passed::

    power grid: worst drop: bist.fast VSS, 8.93 mV (0.676% of 1.32 V) at FILLER_75_3104 (1830, 627)
    power grid: worst density: bist.fast VDD Metal1 rail, 46.6% of the limit at (2795, 2385) followpin
    power grid: pass

Both figures equal the released chip's within 0.1 point (0.676% and 46.5%).

The tree report and the output link window on the same build: the
master-times SRAM is clocked 5 ps after the first of its read-data registers
at the fast corner, as on the released chip, and every other SRAM meets the
rule. The output link's earliest change is 0.304 ns and its latest settling
3.754 ns (``link-window.txt``, ``clock-trees.txt``). Both bad twins fail as
they must.
