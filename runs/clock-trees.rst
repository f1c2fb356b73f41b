Clock trees and high-fanout nets
================================

.. image:: minorca-units.png
   :width: 600

``make tree-report`` measures the routed chip's clock trees, each SRAM's clock
against its read-data registers, the reset and scan-enable trees, every other
net of more than 500 sinks and the utilization, at the slow, typical and fast
corners, into the clock-tree table in this folder. ``make unit-picture`` draws the placed cells by
unit. This run is a development run on the routed database of the previous
chip: the RTL of 3918cb9, before the clock gates took the shift enable, with
1,897,837 um\ :sup:`2` of standard cells in 111,862 cells, as at the sign-off
run of d4bbb2c. The final chip's run will replace its figures.

Each corner runs in its own OpenROAD session, because a generated clock's
latency mixes corners when several are loaded. The slow and fast corners read
the extraction scaled by 1.12 and 0.88 as sign-off does, and the typical corner
the nominal one with the typical Liberty of the cells, pads and SRAMs. Skew is
taken from the arrivals at the register and SRAM clock pins, since
``report_clock_skew`` reads wrongly on this chip. The trees are found from the
clock pads, the reset synchronizers' outputs and the common source of the scan
flops' scan enables, never by the names of their buffers. Each corner took
about 70 s on one thread, and the target 2 minutes 20 seconds with two jobs.

Results
-------

================================  ==============  ==============  ==============
figure                            slow            typical         fast
================================  ==============  ==============  ==============
core_clk insertion (ns)           2.330 to 2.753  1.489 to 1.750  0.989 to 1.184
core_clk skew, all and flops (ns)0.423, 0.275    0.261, 0.182    0.196, 0.152
link_clk insertion (ns)           1.723 to 1.798  1.115 to 1.168  0.758 to 0.811
ring_clk insertion (ns)           1.399 to 1.425  0.901 to 0.923  0.613 to 0.631
link_out_clk at its port (ns)     6.089           3.797           2.684
least SRAM margin (ps)            11 (level 9)    -4 (level 9)    -12 (level 9)
core reset delay (ns)             5.988           3.703           2.441
scan enable delay (ns)            13.408          8.010           5.058
================================  ==============  ==============  ==============

The core tree has 13 levels at worst and 10 at the median, 3,985 buffers and 66
clock gates. The link tree has 7 levels and 234 buffers, the ring tree 6 and 32.
Utilization by the plan's definition is 52.11%, as the sign-off run reported.

Heap level 9's clock arrives after its earliest read-data register at the
typical and fast corners, against the rule that an SRAM clock must not follow
its read-data registers::

    u_core.u_heap.g_levels[9].u_level.g_ram.g_level9.u_level9_ram.u_macro    typ       1.572    1.568    1.701        64  -0.004 LATE
    u_core.u_heap.g_levels[9].u_level.g_ram.g_level9.u_level9_ram.u_macro    fast      1.045    1.032    1.124        64  -0.012 LATE

That register (``read_data[16]``) is also the earliest flop of the whole core
tree at both corners. The other ten SRAMs lead their registers by 19 ps or
more.

The core skew of 0.423 ns at the slow corner counts the SRAMs, which are
joined one level above their read-data registers. Among flops alone it is
0.275 ns, from the marker lock's ``read_time_4`` (2.478 ns) to the record
decode's ``master_new_low`` (2.753 ns), above the builder's limit of 0.2 ns.

The reset and scan-enable trees are deep chains rather than trees. The scan
enable reaches 16,294 pins (every scan flop's scan enable, the eight scan
output muxes and 12 gates of the SRAM disables) through up to 40 levels, and
its deepest path starts with an inverter, a repair inverter, a buffer and four
hold delay cells in a row::

    scan enable   _079444_/Y                                               slow    16294     40      15    2913   13.408
    core reset    u_core.u_core_reset.u_bypass/X                           slow     3707     42      27     737    5.988

On this chip the clock gates' test enables still come from the ``test_mode``
pad, so the final chip's scan-enable tree will have 66 more sinks. Two other
nets drive more than 500 sinks, the heap's ``init_running`` (586) and the BIST
write data ``bist_data`` (977, of which 704 are SRAM data pins).

The forwarded clock reaches its output pad 18 ps after the first of its 17
launch registers at every corner.

Units
-----

Synthesis keeps the hierarchy only in the names of registers, 19,348 of the
111,862 cells. The others take the unit of most of their neighbours on nets of
up to 16 pins, which named all of them in 20 rounds. Tree and repair buffers
(22,478 cells with the glue) are drawn as other. The floorplan chapter compares
the units' places with the plan.

Checks of the report
--------------------

The report exits with an error when a figure cannot be computed. With the
core clock pad's output taken off its net, ``make tree-report-bad`` saw it
fail, as it must::

    tree-report: cannot compute the pad of core_clk
    tree-report: cannot compute the read-data registers of u_core.u_heap.g_levels[4].u_level.g_ram.g_level4.u_level4_ram.u_macro
    tree-report-bad: the report failed, as it must

Not measured
------------

Early arrivals and falling edges, which hold and the reset assertion would
need. Clock trees in the modes other than func, and the slew at the sinks.
The final chip, whose clock gates take the shift enable and whose reset and
scan-enable trees are being rebuilt in the placement flow.
