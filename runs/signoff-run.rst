Whole sign-off runs
===================

Three whole runs of ``signoff run signoff/minorca.toml --record`` were made on
the frozen RTL, the third of them clean. A fourth, on the RTL changed after
the freeze so that capture runs the clock gates' own enables, is the release
run (run record "Release 1.0").

First run, at c10d470
---------------------

The first run passed 25 checks and failed three::

    FAIL  gatesim      21 of 22 items passed, 2217 s
            fail final/test=link_framing,seed=6: fails from seed1, seed2, seed3, ones:
              BENCH FAIL: 535 errors, first: segment never sent: channel 11 at 00000039cd
    PASS  drc          3 of 3 items passed, 2274 s
    FAIL  mutants      1 of 2 items passed, 2465 s
    FAIL  rtl          4 of 6 items passed, 2555 s
            fail registers: 3180 of 14911 registers' next states differ from the RTL

The gate-level failure was a fault of the scan swap, which had tied every scan
flop's enable to the ``scan_en`` pad. The run ``link_framing`` holds
``scan_en`` high with ``test_mode`` low, which the specification has the chip
ignore, and the final netlist shifted instead of working. The synthesized
netlist, which has no scan, passed. Every scan flop's enable is now the net of
the scan output muxes' select, test_mode and scan_en together (21fd33f), and
the floorplan check traces each enable to it.

The mutant failure was 25 of 30 over all modules, before the bench's phase of
open triggers at each pulse number landed (db4a715). The RTL check failure
is one of names: the check's reader numbers the bits of an unpacked register
array in one row (``head[209]``), and synthesis names them by element and bit
(``head[20][9]``), so 1,360 registers on each side found no partner and the
registers that they feed could not be compared. The equivalence job proves
both netlists equal to the RTL. The run was stopped while LVS was still
extracting, after 37 minutes of it.

Second run, at ea39e9a
----------------------

The second run, on the scan fix, the bench phase and a first list of the
RTL check's registers, took 56 minutes and passed 28 checks. Only the RTL
check failed, and LVS passed for the first time::

    PASS  slack        78 of 78 items passed, 530 s
    PASS  clocks       35 of 35 items passed, 842 s
    PASS  ir           2 of 2 items passed, 1416 s
    PASS  routing      6 of 6 items passed, 1618 s
    PASS  gatesim      22 of 22 items passed, 1991 s
    FAIL  rtl          4 of 6 items passed, 2208 s
            fail registers: 3023 of 15725 registers' next states differ from the RTL
    PASS  mutants      2 of 2 items passed, 2216 s
    PASS  drc          3 of 3 items passed, 2528 s
    PASS  lvs          27 of 27 items passed, 3349 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: synth_cells=94059 die_area_um2=9.7974e+06 core_area_um2=5.9998e+06
      cell_area_um2=1.8978e+06 power_mw=134.94 period_ns=8.474
      setup_slack_ns=0.22538 hold_slack_ns=0.10297
    SIGNOFF FAIL minorca (not signed off): 28 passed; failed: rtl

The register list had left 544 registers of the pool and the decode without a
partner. With the two modules named whole under ``[[retimed]]`` (d4bbb2c), the
RTL check alone passes (``--only rtl``, 470 s)::

    PASS  rtl          7 of 7 items passed, 470 s
            note: not a full proof: 75 of 52198 compare points rest on 20000 random
              cycles (u_core.u_trigger_path.u_interp.partial_high[10], ...)

Worst slack of the second run by mode and corner, in ns:

=======  ==============  ==============  ==============  ==============
mode     setup, slow     hold, slow      hold, typical   hold, fast
=======  ==============  ==============  ==============  ==============
func     +0.225          +0.343          +0.205          +0.103
shift    +12.299         +0.343          +0.205          +0.103
capture  +0.225          +0.343          +0.205          +0.103
mbist    +0.225          +0.343          +0.205          +0.103
=======  ==============  ==============  ==============  ==============

The kit's DRC deck ran its main rules and its density rules on the filled GDS,
without the extra rules (``[decks] extra_rules = false``, as at a release). LVS
extracted the GDS with Magic and held every pin of every instance to the
database, with the SRAMs, pad cells, corners and bond pads as the kit's black
boxes. The 911 ``Pad.fR`` markers of the kit's bond pad against its I/O cell are
noted by the command and not counted.

Third run, at d4bbb2c
---------------------

The same chip, with the pool and decode modules named whole under
``[[retimed]]``, on ten cores, in about 54 minutes::

    PASS  slack        78 of 78 items passed, 373 s
    PASS  gatesim      22 of 22 items passed, 1637 s
    PASS  mutants      2 of 2 items passed, 1710 s
    PASS  drc          3 of 3 items passed, 1859 s
    PASS  rtl          7 of 7 items passed, 1867 s
    PASS  lvs          27 of 27 items passed
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS minorca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

runs/signoff.csv held its figures, written by the command, until the release
run replaced them.

Supply check on the second run's drop results
---------------------------------------------

``make check-power-grid POWER_GRID_SIGNOFF=build/signoff/minorca``, at 1.25
times the BIST power of 136.9 mW::

    static drop at 1.25 times sign-off's power, limit 24.0 mV (2% of 1.2 V)
      pass VDD: 7.24 mV (0.603%) at _092768_ (1580.37, 1129.89)
      pass VSS: 7.55 mV (0.629%) at FILLER_197_3058 (1810.08, 1088.64)
      pass Metal1    rail    338160 items, 0 over, worst 39.9% of 1 mA/um
      pass TopVia1   via      11614 items, 0 over, worst 8.6% of 1.4 mA/cut
      pass TopVia2   via       1926 items, 0 over, worst 10.2% of 10 mA/cut
      pass TopMetal2 strap    10618 items, 0 over, worst 10.9% of 16 mA/um
    power grid: pass

Both bad-input twins failed, as they must.

Fourth run, the release build of 9a702dc
----------------------------------------

``make signoff`` from a clean checkout and an empty build folder, on 9a702dc,
in 69 minutes at eight jobs::

    PASS  lvs          27 of 27 items passed, 4159 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS minorca: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack is +0.151 ns (capture, slow corner) and hold slack +0.079 ns
(fast corner), with the die-area goal among the goals. The record "Release
1.0" gives the whole report, the own checks and the release run.
