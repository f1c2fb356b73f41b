Routed closure
==============

.. image:: minorca-routed.png
   :width: 600

The routed chip of 7192144 missed sign-off in four places: shift hold at the scan
inputs, heap level 8's read data over the SRAM's output load limit, one heap
level-7 path that only sign-off's extraction showed, and 12 router violations in
one grid via array. Five flow runs took it to a clean sign-off of slack and
electrical limits, on the RTL of bd34edd and the core frozen at 2419.20 um. Each
run went from synthesis to routed timing on eight threads in eight to ten minutes.

Scan inputs
-----------

The chain heads' scan data pins are fed straight from ``link_in_data[7:0]``. In
shift their hold is timed at 0 ns of input delay against a core tree of about
1.2 ns at the fast corner. In func, capture and mbist the same wires counted as
link-to-core crossings, bounded to 8.474 ns after a 4.5 ns input delay, so each
repair that met one window missed the other::

    hold/shift/fast_1p32V_m40C: -0.075537 ns, link_in_data[4] to
      u_core.u_trigger_path.u_marker_lock.u_marker_b.read_data[0]$_DFF_P_/SCD

With ``scan_en`` held low those pins carry nothing, so the paths are now bounded
to the 40 ns tester cycle in those modes (constraints, input link). A false path
was tried first. It made the sign-off command's constrained check fail, because a
crossing then had no bound, and it is not used.

Read data and the grid
----------------------

Some of heap level 8's read-data registers had been placed in the 40 um gap
behind the SRAM, and their nets went round the 784 um macro (up to 118 fF against
the 64 fF limit). Every SRAM's read-data registers now lie in a placement region
25 um deep in front of its pin edge. The 12 router violations were TopVia2 cuts of
a pad strap laid on a mesh strap of its own net, whose crossing with the ring
already had the generator's cuts. Those cuts are now left out, and pad straps keep
clear of their own net's straps beside them, which on the smaller core had broken
TopMetal1 spacing once.

Extraction and the repair after routing
---------------------------------------

The kit's extraction rules are nominal. Sign-off times the slow corner with every
capacitance 1.12 times as large and the fast one with 0.88, so a path that the flow
read at +0.076 ns read -0.334 ns at sign-off::

    setup/func/slow_1p08V_125C: -0.33401 ns, u_core.u_heap.g_stages[7].u_stage.record[18]$_DFF_P_/Q
      to u_core.u_heap.g_levels[7].u_level.forward_word[24]$_DFF_P_/D; 1 of 33650 endpoints miss

Its last gate, an ``o21ai_1``, drove 117 fF with a 1.78 ns slew. The routed-timing
step now reads SPEF scaled per corner, and a new stage (12_eco) after detailed
route extracts the routed chip, scales it the same way, repairs setup, hold and
limits on it, and routes what changed. The port nets, which meet their pad cells
by abutment and have no wire, are left out of that SPEF.

Results
-------

==================  ========  ===========  ===========  ==========  ==========  =========
run                 commit    flow setup   flow hold    sign-off    sign-off    router
                              (ns)         fast (ns)    setup (ns)  hold (ns)   markers
==================  ========  ===========  ===========  ==========  ==========  =========
routed-7192144      7192144   +0.035       -0.150       +0.016      -0.144      12
routed-1fe0c22      1fe0c22   +0.076       +0.050       -0.334      +0.063      0
routed-fe91c3f      fe91c3f   +0.191       +0.051       +0.388      +0.076      0
routed-0baa32a      0baa32a   +0.384       +0.077       not run     not run     0
routed-0bdb3c5      0bdb3c5   +0.249       +0.056       +0.304      +0.083      0
==================  ========  ===========  ===========  ==========  ==========  =========

The flow's figures before fe91c3f come from the nominal extraction, and from the
scaled one after it. Global-route overflow was 59 tracks at 7192144, 28 after the
read-data regions, 72 on the frozen core and 111 with the larger RTL of bd34edd,
all against the 15% cut over the SRAMs and none against full capacity. The
electrical check passed 37 of 37 items from 1fe0c22 on (21 pad pins facing the
board noted).

On 0bdb3c5 the sign-off command also passed routing (6 of 6), crossings (16 of
16), constrained (33 of 33) and exceptions (3 of 3)::

    PASS  slack        78 of 78 items passed, 447 s
    PASS  routing      6 of 6 items passed, 683 s
    figures: period_ns=8.474 setup_slack_ns=0.30414 hold_slack_ns=0.082928

Not checked in these runs: DRC and LVS of a GDS, the bench on the netlists, power.
