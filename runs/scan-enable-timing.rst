Scan enable timed in shift
==========================

Sign-off held ``scan_en`` by case analysis in every mode. It was 1 in shift,
through the variable ``shift_scan_en`` that the sign-off configuration, the
placement settings and the routed timing set, and 0 in func, capture and mbist.
No path from the ``scan_en`` pad to a scan flop's ``SCE`` pin, a clock gate's
test enable or an SRAM enable was therefore timed. Since 9b24fe7 the shift
enable (``test_mode & scan_en``) is also the test enable of every clock gate,
so a late scan-enable tree, or a hold race at the last shift edge, would have
passed sign-off and failed on the tester.

The figures below come from the run scan-enable-timing, a flow from synthesis
to routed timing on 9b24fe7 with the changes described here, at three threads,
and from the sign-off command on its final database.

Constraints
-----------

``scan_en`` is now left free in shift, in the sign-off configuration, the
flow's mode variables, the routed timing and the shift constraints. Like every
other port it is timed against each of the three clocks, changing 0 to 18 ns
after an edge as the tester protocol in the specification gives it (Scan
timing). Capture keeps ``scan_en`` at 0, since the tester settles it a full
cycle before the capture pulse.

Freed on the placed database of 9b24fe7 (slow corner, ideal clocks), the only
paths that failed were those from ``scan_en`` through the scan output muxes'
select to ``link_out_data[7:0]``, port to port, which cannot fit 18 ns in and
20 ns out of a 40 ns cycle::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: link_out_data[0] (output port clocked by core_clk)
      31.42   data arrival time
      19.75   data required time
     -11.67   slack (VIOLATED)

The worst of them, against ``ring_clk`` with its 3 ns of setup uncertainty,
read -14.42 ns, and between two different clocks the crossing bound of 40 ns
gave -11.42 ns. The tester strobes no scan output in the cycle in which it
moves ``scan_en``, so these paths have two tester cycles. They are given a
multicycle of 2 for setup and 1 for hold, which leaves the hold check at the
launching edge. Between two clocks the crossing bound takes precedence over a
multicycle, so the same paths, selected through the muxes' ``S`` pins, are
bounded there to two tester cycles (80 ns). Every other path from ``scan_en``
met within one tester cycle with more than 9 ns to spare, and needs no
exception.

The comments in the capture and shift constraints that had test mode force
every clock gate on were corrected.

Crossings
---------

With ``scan_en`` free, the crossings check found in shift the same paths as
in capture, where test mode takes each reset pin straight to its domain's
clears and to the other domains' reset-state synchronizers::

    fail unlisted/shift: 3931 crossings with no [[crossing]] entry: core_rst_n
      (asynchronous) to u_core.u_output_fifo.u_write_reset_sync.first_q (link_clk), ...

The two entries that covered those crossings in capture (a synchronizer and
the direct clears) now name shift too, with the same reasons. The crossings
check then passed 18 of 18 items.

Results
-------

Worst slack of the paths from ``scan_en``, read with OpenROAD from the routed
database and the flow's extracted SPEF, one corner a session, shift mode:

=========================================  ==========  =======  =======  =======  =======
Ends (count)                               Before      Setup    Hold     Setup    Hold
                                                       slow     slow     fast     fast
=========================================  ==========  =======  =======  =======  =======
scan flops, ``SCE`` (16,274)               not timed   +12.851  +1.332   +16.582  +0.455
clock gates, ``SCE`` (66)                  not timed   +14.143  +2.436   +18.796  +0.893
SRAM enables (``A_MEN``, ``A_BIST_MEN``)   not timed   +11.116  +1.675   +17.816  +0.600
``link_out_data[7:0]``                     not timed   +25.460  +8.173   +33.319  +3.153
=========================================  ==========  =======  =======  =======  =======

Slack is in ns. The worst hold end at the fast corner is a scan flop of heap
level 3::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_core.u_heap.g_levels[3].u_level.g_flops.u_storage.g_entries[7].record[16]$_DFF_P_
       0.24    0.47 v hold24997/X (sg13g2_dlygate4sd3_1)
       0.24    0.71 v hold24998/X (sg13g2_dlygate4sd3_1)
       0.24    0.95 v hold24999/X (sg13g2_dlygate4sd3_1)
       0.29    1.24 v hold25000/X (sg13g2_dlygate4sd3_1)
       1.40   data arrival time
       0.95   data required time
       0.46   slack (MET)

The four delay cells just after the ``scan_en`` root were placed by the hold
repair after the clock tree, whose shift scene already read ``scan_en`` free.
They carry about 1.0 ns of that path, so without them the end would miss hold
by about half a nanosecond. The hold race was therefore repaired in the layout
before, but neither sign-off nor the routed timing checked it.

The flow's routed timing of every mode (slow setup 0.255 ns in func, capture
and mbist, 8.234 ns in shift; hold 0.060 ns at the fast corner) met.

On the first release build, at 69e1052 (run record "Release 1.0"), with the
shift enable's gate at its tree's root, the same paths read, in the same way:

=========================================  =======  =======  =======  =======
Ends (count)                               Setup    Hold     Setup    Hold
                                           slow     slow     fast     fast
=========================================  =======  =======  =======  =======
scan flops, ``SCE`` (16,274)               +13.987  +1.812   +16.917  +0.679
clock gates, ``SCE`` (66)                  +15.634  +2.698   +19.277  +1.050
SRAM enables (``A_MEN``, ``A_BIST_MEN``)   +11.673  +1.161   +17.934  +0.362
``link_out_data[7:0]``                     +26.399  +10.042  +33.652  +4.012
=========================================  =======  =======  =======  =======

The least hold slack is at ``A_MEN`` of the pending SRAM A at the fast
corner, and the least for scan flops at a trigger-wait segment counter.

Sign-off
--------

``signoff run signoff/minorca.toml -j 3 --only
sdc,constrained,exceptions,crossings,slack,clocks,electrical,corners,parasitics``
on the final database gave::

    PASS  parasitics   3 of 3 items passed
    PASS  corners      18 of 18 items passed
    PASS  slack        78 of 78 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       35 of 35 items passed
    PASS  constrained  33 of 33 items passed
    PASS  sdc          40 of 40 items passed
    FAIL  electrical   33 of 37 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst
              u_core.u_trigger_path.u_trigger_wait.u_pending_a.u_macro/A_ADDR[0]
              0.5998 ns (at most 0.5952)

The crossings check failed in that run and passed 18 of 18 once the two
entries named shift. Sign-off read setup slack of +0.432 ns and hold slack of
+0.084 ns over every mode. The exceptions check notes that the two multicycle
lines need the project's proof or assertion. The CI flow checks (``make
ci-flow``) pass in every mode, and each case of ``make ci-flow-bad`` fails with
its own kind of finding.

The electrical failure is the same pin in all four modes at the slow corner.
``A_ADDR[0]`` of ``u_pending_a`` is driven by ``hold26758``, a
``sg13g2_buf_1`` that the hold repair after routing placed about 800 um from
the SRAM, and its slew is 4.6 ps over the SRAM's limit. That repair runs after
the last limit repair and is not followed by one, so it does not come from the
scan-enable timing, and it is not mended here.

Not checked
-----------

* No simulation yet moves ``scan_en`` between shift and capture, so the
  assertion that no scan output is strobed in a cycle in which ``scan_en``
  changed belongs to the scan capture simulation. The scan shift check holds
  ``scan_en`` at 1 throughout and has nothing to assert.
* The typical corner was timed only by the sign-off command, not in the table
  above.
