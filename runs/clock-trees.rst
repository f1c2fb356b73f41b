Clock trees and high-fanout nets
================================

.. image:: minorca-units.png
   :width: 600

``make tree-report`` measures the routed chip's clock trees, each SRAM's clock
against its read-data registers, the reset and scan-enable trees, every other
net of more than 500 sinks and the utilization, at the slow, typical and fast
corners, into the clock-tree table in this folder. ``make unit-picture`` draws
the placed cells by unit. The figures below are those of the release build,
``make signoff`` from an empty build folder at 9a702dc (run record "Release
1.0"), with 1,918,481 um\ :sup:`2` of standard cells.

Each corner runs in its own OpenROAD session, because a generated clock's
latency mixes corners when several are loaded. The slow and fast corners read
the extraction scaled by 1.12 and 0.88 as sign-off does, and the typical corner
the nominal one with the typical Liberty of the cells, pads and SRAMs. Skew is
taken from the arrivals at the register and SRAM clock pins, since
``report_clock_skew`` reads wrongly on this chip. The trees are found from the
clock pads, the reset synchronizers' outputs and the common source of the scan
flops' scan enables, never by the names of their buffers. A reset tree's root
is the first cell on the way from the synchronizer that is not a buffer or
inverter, because the tree's own buffers carry the synchronizer's name.

Results
-------

==================================  ==============  ==============  ==============
figure                              slow            typical         fast
==================================  ==============  ==============  ==============
core_clk insertion (ns)             2.158 to 2.784  1.396 to 1.826  0.954 to 1.255
core_clk skew, all and flops (ns)   0.626, 0.314    0.430, 0.224    0.301, 0.171
link_clk insertion (ns)             1.733 to 1.791  1.093 to 1.134  0.729 to 0.760
ring_clk insertion (ns)             1.434 to 1.441  0.902 to 0.910  0.585 to 0.597
link_out_clk at its port (ns)       6.091           3.785           2.670
least SRAM margin (ps)              40 (level 9)    40 (level 9)    -6 (master)
core reset delay (ns)               1.408           0.929           0.657
scan enable delay (ns)              2.021           1.332           0.929
==================================  ==============  ==============  ==============

The core tree has 12 levels at worst and 10 at the median, 3,713 buffers and 66
clock gates. The link tree has 7 levels and 214 buffers, the ring tree 5 and 27.
Utilization by the plan's definition is 52.46%::

       cells_um2    srams_um2     core_um2  reserve_um2 utilization
         1918481      1181521      5999756        90000      52.46%

The core skew of 0.626 ns at the slow corner counts the SRAMs, which are
joined one level above their read-data registers. Marker B's clock is the
earliest sink (2.158 ns), 0.326 ns ahead of its first read-data register.
Among flops alone the skew is 0.314 ns, from the marker A read data (2.470 ns)
to heap stage 7's ``child_a`` (2.784 ns).

The master-times SRAM is the only one clocked after its first read-data
register, by 6 ps and only at the fast corner::

    u_core.u_trigger_path.u_marker_lock.u_master.u_macro    slow      2.438    2.588    2.686        64   0.150 ok
    u_core.u_trigger_path.u_marker_lock.u_master.u_macro    typ       1.621    1.698    1.742        64   0.076 ok
    u_core.u_trigger_path.u_marker_lock.u_master.u_macro    fast      1.142    1.136    1.222        64  -0.006 LATE

The columns are the SRAM's clock, the first and last read-data register and
the margin. The rule serves the slow corner's read budget, where this SRAM
leads by 150 ps, and sign-off's setup and hold pass on every read path. The
miss was not mended (floorplan chapter, SRAM clock margins).

The reset and scan-enable trees are now trees, built at placement (run record
"Reset and high-fanout trees")::

    core reset    u_core.u_core_reset.u_bypass/X      slow     3707      4       4     531    1.408
    link reset    u_core.u_link_reset.u_bypass/X      slow      149      3       3      23    0.825
    ring reset    u_core.u_ring_reset.u_bypass/X      slow       69      3       3      12    0.699
    scan enable   _082060_/Y                          slow    16361      6       6    2340    2.021
    other         u_core.u_heap.init_running$_DFFE_PN0P_/Q   slow   587   9   5    89    2.365
    other         u_core.u_mbist.bist_data$_DFF_PN0_/Q       slow  1041  12   8   158    2.730

The columns are sinks, levels (worst and median), buffers and the latest
sink's delay from the root in ns. The scan enable starts at the gate of
``test_mode`` and ``scan_en`` and reaches the 16,274 scan flops, the 66 clock
gates' test enables, the eight scan output muxes and the gates of the SRAM
disables. The two other nets keep the repair buffers on the net from their
source to the tree's root, and an inverter heads part of each tree, so they
count more levels than the trees built for them.

The forwarded clock reaches its output pad 39, 36 and 33 ps after the first of
its 17 launch registers at the slow, typical and fast corners, and 22 to 23
ps after the last.

Development run on the previous chip
------------------------------------

The first run of the report read the routed database of d4bbb2c, whose clock
gates still took their test enable from ``test_mode``. It found the reset and
scan-enable nets built as chains by placement repair (the core reset 42
levels and 5.988 ns deep, the scan enable 40 levels and 13.408 ns), and heap
level 9 clocked 4 ps (typical) and 12 ps (fast) after its earliest read-data
register. The trees of the record "Reset and high-fanout trees" followed, and
heap level 9 now leads its registers by 39 ps or more at every corner.

Units
-----

Synthesis keeps the hierarchy only in the names of registers. The other cells
take the unit of most of their neighbours on nets of up to 16 pins, round by
round until all are named. Tree and repair buffers (21,825 cells with the
glue) are drawn as other. The floorplan chapter compares the units' places
with the plan.

Checks of the report
--------------------

The report exits with an error when a figure cannot be computed. With the
core clock pad's output taken off its net, ``make tree-report-bad`` saw it
fail on the release build, as it must::

    tree-report: cannot compute the pad of core_clk
    tree-report: cannot compute the read-data registers of u_core.u_heap.g_levels[4].u_level.g_ram.g_level4.u_level4_ram.u_macro
    tree-report: cannot compute the read-data registers of u_core.u_heap.g_levels[5].u_level.g_ram.g_level5.u_level5_ram.u_macro
    tree-report-bad: the report failed, as it must

Not measured
------------

Early arrivals and falling edges, which hold and the reset assertion would
need. Clock trees in the modes other than func, and the slew at the sinks.
