Timing repair at placement
==========================

The placement stage now repairs timing before the clock tree. After slew, load
and fanout repair and a first legalization, it reads the constraints of all four
modes, each as a scene at the slow corner with ideal clocks, and repairs setup
and then hold with a margin of 0.1 ns. The stage then legalizes again. On the
netlist of the work tree at 4698a4e (record decode, trigger path, pending pool,
watermark and heap files still being edited), the stage took 41 s on 8 threads.

================================  ==============  ==============
Placed, slow corner (ns, um2)     before repair   after repair
================================  ==============  ==============
func and capture, setup WNS       -2.809          +0.293
func and capture, setup TNS       -1363.536       0.000
shift, setup WNS                  +10.100         +10.386
mbist, setup WNS                  -2.809          +0.293
hold WNS, func, capture, mbist    -0.684          +0.101
hold WNS, shift                   +0.333          +0.328
standard-cell area                1,779,888       1,753,180
standard cells                    103,540         102,962
================================  ==============  ==============

Setup repair resized 23,904 cells, removed 9,108 buffers and added 7,429, and
rebuilt 1,223 cones of logic. The placed netlist still proved equal to the RTL
in 8 s. Every hold miss before repair was at an SRAM input (422 ends below 0,
503 below the 0.1 ns margin), the worst at the write data of
``u_marker_lock.u_master`` (-0.684 ns). Hold repair added 574 buffers to clear
them, since the SRAMs' hold times come close to a register's clock-to-output.

Worst paths after repair
------------------------

The worst 20 func paths (listed in full in the placed timing report) fall in two
groups:

=====================================  =========================================  =====  ================
Start                                  End                                        Cells  Slack (ns)
=====================================  =========================================  =====  ================
``u_record_decode.append_closed``      ``u_trigger_wait.u_pending_a/b`` (A_MEN)   51     +0.293, +0.322
``u_marker_lock.read_channel_4[3]``    ``u_marker_lock.interp_offset[*]``         31-34  +0.354 to +0.464
=====================================  =========================================  =====  ================

Paths for RTL changes
---------------------

The repair closes these paths only by rebuilding and sizing long cones, and the
clock tree and routing will take back part of the margin. The paths below missed
by more than 1 ns before repair (func, slow corner, after slew repair). Names
are under ``u_core.u_trigger_path``, except the BIST ones under ``u_core``. Cells
are counted along the worst path, slew buffers included.

============================================  ==============================================  =====  ==========  ====
Start                                         End                                             Cells  Slack (ns)  Ends
============================================  ==============================================  =====  ==========  ====
``held_data[*]``                              ``u_record_decode.length[*][*]``                41     -2.809      384
``held_data[*]``                              ``u_record_decode.lock_event``                  43     -2.665      1
``held_data[*]``                              ``u_record_decode.state[*][*]``                 40     -2.137      32
``u_mbist.bist_data[*]``                      ``u_mbist.fail``                                21     -2.001      1
``held_data[*]``                              ``u_record_decode.flush_request[*]``            38     -1.976      16
``u_record_decode.concat_channel[*]``         ``u_record_decode.append_index[*]``             22     -1.917      8
``held_data[*]``                              ``u_record_decode.divider_start[*]``            37     -1.843      16
``u_record_decode.append_channel[*]``         ``u_trigger_wait.u_pending_b`` (SRAM)           34     -1.795      8
``held_data[*]``                              ``u_record_decode.pending[*]``                  37     -1.754      16
``u_record_decode.concat_channel[*]``         ``u_record_decode.append_closed``               21     -1.741      1
``held_data[*]``                              ``u_record_decode.concat_valid``                37     -1.657      1
``u_mbist.bist_data[*]``                      ``u_mbist.fail_flags[*]``                       28     -1.613      5
``u_trigger_wait.read_channel_2[*]``          ``u_trigger_wait.link_entry[*]``                33     -1.385      10
``u_record_decode.append_channel[*]``         ``u_trigger_wait.u_pending_a`` (SRAM)           35     -1.344      8
``u_marker_lock.read_channel_4[*]``           ``u_marker_lock.drop_late``                     35     -1.272      1
``held_data[*]``                              ``u_record_decode.steady[*]``                   33     -1.206      16
``u_marker_lock.read_channel_4[*]``           ``u_marker_lock.interp_offset[*]``              38     -1.031      24
============================================  ==============================================  =====  ==========  ====

Most of them start at the held input word in front of the record decoder and
end in its per-channel state, so the decode of ``held_data`` is the first
candidate for a register stage.

Scan chains behind repaired nets
--------------------------------

Setup repair buffers a register's output with pairs of inverters as well as
with buffers. The floorplan check follows a chain through buffers only, so on
the repaired placement it finds 7 of the 8 chains broken at such a pair. Traced
through inverters as well, with their count kept even, the same placement has
all 8 chains whole (15,404 scan flops, none on an odd count). Until the check
follows inverters, ``check-floorplan`` fails on every repaired placement.

Not checked: the fast corner, where sign-off judges hold, and propagated clocks.
The flow repairs both behind the clock tree. The margin of 0.1 ns was not varied.
