Reset, scan enable and forwarded clock constraints
==================================================

The first placed run, timed at the slow corner with ideal clocks, failed in three
ways that came from the constraints rather than from the logic. All three are
mended in the constraints, and the flow now times each mode as sign-off does.

Reset pins in capture
---------------------

In capture, ``ring_rst_n`` (input delay 40 ns against ``ring_clk``) reached the
core-domain reset-state synchronizer and fell under the ring-to-core crossing
bound of one core period::

    Startpoint: ring_rst_n (input port clocked by ring_clk)
    Endpoint: u_core.u_reg_file.u_ring_reset_sync.first_q$_DFF_P_
    slack -35.645 (VIOLATED)

The reset pins had a bound of their own only in func and mbist, where each
reaches only the synchronizer of its domain. Test mode takes each reset
synchronizer out through its bypass mux, so in shift and capture a reset pin
drives the clears of its whole domain and the reset-state synchronizers of the
other two. ``core_rst_n`` also failed recovery there by 0.54 ns, since its tree
(about 4.3 ns to the last clear) was timed against half a core period.

In shift and capture each reset pin is now bounded to 80 ns, with its hold check
cut. The tester moves a reset pin only in a cycle of its own, with no clock
pulse, so the pin has one tester cycle (40 ns) after the latest input strobe
(the ring's, at 40 ns). The longest such path, ``ring_rst_n`` to the same
synchronizer, then arrives at 43.6 ns, and the slowest core clear at 8.1 ns.

Scan enable in shift
--------------------

Sign-off holds ``scan_en`` at 1 in shift through the variable ``shift_scan_en``,
while the flow left it free. The flow then timed ``scan_en`` through the scan
output muxes to ``link_out_data[7:0]``, a path from port to port that cannot
fit 45% in and 50% out of a 40 ns period (-18.667 ns). The placement settings
now give each mode the variables that sign-off gives it, and the placement
repair, the placed timing and the flow checks read every mode with them.
Capture times ``scan_en`` at 0.

This was superseded once the clock gates took the shift enable as their test
enable. ``scan_en`` is now left free in shift everywhere, and its path to the
scan outputs has two tester cycles (run record Scan enable timed in shift).

Forwarded clock port
--------------------

The output delay of ``link_out_clk`` against ``link_clk`` made a hold check of
no length, failing by the 0.05 ns hold uncertainty in every mode::

    Startpoint: link_out_clk (clock source 'link_out_clk')
    Endpoint: link_out_clk (output port clocked by link_clk)
       0.00    0.00   clock source latency
       0.05    0.05   clock uncertainty
              -0.05   slack (VIOLATED)

The port needs an output delay, since check_setup (in the flow and in
OpenROAD, which sign-off runs) reports an output without one, also behind a
``set_max_delay``. The flow's timer drops an output delay against the generated
clock that is defined on the port itself. The fault lay in the estimate that
stands for the pad until the clock tree is built. It was given as network
latency, which only a register's clock pin sees, so the clock left its own port
at 0 ns. As source latency it lies ahead of the port, where the pad is, and both
the data ports and the clock's own port see it. Once the tree is built, the
clocks are propagated and the real pad delay takes its place.

With both edges against the rising edge of ``link_clk``, the falling edge at the
port would be due half a period after it left (0.5 ns of slack with the
4.2 ns estimate, and less with the pad's real delay at the slow corner). Each
edge is now timed against the edge of ``link_clk`` that launches it. The hold
check of the rising edge after the change::

    Startpoint: link_out_clk (clock source 'link_out_clk')
    Endpoint: link_out_clk (output port clocked by link_clk)
       4.20    4.20   clock source latency
       0.05    0.05   clock uncertainty
               4.15   slack (MET)

=============================================  =========  ===========
Check (slow corner, ideal clocks, ns)          Before     After
=============================================  =========  ===========
capture, ``ring_rst_n`` to reset-state sync    -35.645    +35.97
capture, ``core_rst_n`` to the core clears     -0.54      +71.6
shift, setup WNS                               -18.667    +10.360
hold at ``link_out_clk``, rising edge          -0.050     +4.150
check_setup findings, any mode                 none       none
=============================================  =========  ===========

The figures after the change come from the same placement flow before its
timing repair was added. In func and mbist the setup and hold figures stayed
as they were (-3.309 and -0.714 ns on that netlist), since they rest on the
logic and the SRAMs' hold times.

The sign-off early run on that placement passed constrained (33 of 33 items),
sdc and exceptions in all four modes. check_setup in OpenROAD read every mode
without a finding.

Reset pins outside test mode
----------------------------

With the test bypass built from a kit mux, every path from a reset pin in func
ends at the two flops of its own synchronizer or at the bypass mux's ``A1``
input, where test mode at 0 stops it:

=============  ======================================================
Pin            Endpoints in func
=============  ======================================================
core_rst_n     ``u_core_reset.first_q``, ``second_q``, ``u_bypass/A1``
link_rst_n     ``u_link_reset.first_q``, ``second_q``, ``u_bypass/A1``
ring_rst_n     ``u_ring_reset.first_q``, ``second_q``, ``u_bypass/A1``
=============  ======================================================

Not checked: the fast corner and propagated clocks, which the flow reaches only
after the clock tree, and the real delay of the forwarded clock's pad.
