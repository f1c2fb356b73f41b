Flow checks and the CI run
==========================

``make ci`` runs five parts in order and fails when any of them fails. Each part
runs even when one before it has failed, so that one run shows every fault.

=====================  =========================================================
Part                   Runs
=====================  =========================================================
``ci-bench``           sign-off's lock, design and bench checks
``ci-flow``            synthesis to detailed placement, then the flow checks
``ci-equiv``           equivalence of the placed, stitched netlist with the RTL
``ci-early``           sign-off's early run on the placed DEF
``check-floorplan``    the floorplan and scan targets on the placed DEF
=====================  =========================================================

The flow checks read the placed database once. They fail on a warning while the
constraints of any mode are read (above all, a name that matches nothing), on any
finding of check_setup in any mode, on a macro that leaves the core, lies off the
manufacturing grid, overlaps another, is turned other than R0 or MX, or enters
the reserve, and on a supply net in more than one piece or a supply pin on no
net.

Bad inputs
----------

``make ci-flow-bad`` applies each edit under ``tests/cases/flow_KIND_*.tcl`` to
the placed design or to a copy of the constraints, and passes only when the
checks fail with a finding of that kind. All nine failed as they must, on the
placement of the timed run below:

==============================  =================================================================
Case                            Finding
==============================  =================================================================
constrained_unclocked           func: check_setup has findings (an unclocked register, 3 unconstrained endpoints)
sdc_unmatched                   func: 2 warnings while reading the constraints
macro_outside                   ``u_level4_ram.u_macro`` at (-51.920, 2751.840) to (732.560, 2816.200) um leaves the core
macro_grid                      ``u_level4_ram.u_macro`` at (340.321, 2751.840) um is off the 0.005 um grid
macro_overlap                   ``u_level4_ram.u_macro`` overlaps ``u_level5_ram.u_macro``
macro_turned                    ``u_level4_ram.u_macro`` is turned R180
macro_reserve                   ``u_level4_ram.u_macro`` at (2035.520, 340.200) to (2820.000, 404.560) um enters the reserve
supply_grid                     VDD is not connected (a Metal3 piece on its own)
supply_pin                      1 supply pins on no net
==============================  =================================================================

Time from a clean build folder
------------------------------

The CI run was timed on a copy of the work tree at 4698a4e, taken so that no
edit could land between synthesis and the equivalence check, with an empty
build folder and 8 threads. It took 4 min 27 s:

=====================================  ========
Step                                   Time (s)
=====================================  ========
bench (lock, design, bench)            65
synthesis                              13
floorplan to scan stitching            5
detailed placement with repair         41
flow checks                            3
equivalence of the placed netlist      8
early sign-off run                     122
floorplan check                        10
=====================================  ========

The early run's lock, constrained (33 of 33 items), exceptions and sdc checks
passed, and so did the flow checks and the equivalence check. Two parts failed.
The bench failed 5 of its 18 items, the open rows of the bench on RTL that is
still being revised. The floorplan check found 7 of the 8 scan chains broken at
the inverter pairs that timing repair puts behind registers (see the record of
timing repair at placement).

A first timed run on the live work tree took 9 min 19 s, 5 min of it in an
equivalence check that ended without an answer. The trigger wait RTL had
changed between its synthesis and the check, so the two no longer matched. On
the copy the same check proved the netlist equal in 8 s.

Not checked: the bench's mutants and coverage, which the CI does not run yet,
and a run of the CI itself from a fresh clone.
