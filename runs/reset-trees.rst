Reset and high-fanout trees
===========================

On the routed chip of 9b24fe7 each synchronized reset left its bypass mux on a
single net, and placement repair split that net for fanout and slew into a
chain. The furthest core reset flop sat 29 buffers from the mux and 5.94 ns
behind it at the slow corner, and the recovery slack of the core reset tree was
1.289 ns. How much of the period went on reset release depended on where a flop
sat along the chain. The link and ring resets, the scan enable and two wide
nets of the BIST engine and the heap had the same form. The core reset reaches
3,707 sinks. The other 12,304 flops of the chip have no reset and take a tie
cell instead.

The placement stage now builds these nets as trees before it repairs anything
(Floorplan, power and clocking, reset and scan-enable trees). Sinks are
clustered by place, eight at most to a buffer at the cluster's centre, up to a
single root. Each reset synchronizer moves to its tree's root. The tree cells
and nets are kept from later repair, and the net from each source to its root
stays free for hold repair. The figures below compare the routed run of
9b24fe7 with the routed run of the same commit with the trees (9b24fe7+).

Two earlier tries of the step failed. With the synchronizers left beside their
pads, repair filled the 2.4 mm from the core reset's mux to its root with 14
slew buffers, and the placed core reset was 4.99 ns long again. With only the
tree nets kept from repair, repair sized 532 tree buffers down to the
smallest size, and leaf slews rose to 0.8 ns. The cells are now kept as well.

Trees built at placement (the step's report, build/flow/8_place_trees.rpt)::

    net                         driver                                        sinks removed buffers  levels
    _019090_                    u_core.u_core_reset.u_bypass/X                 3707       0     531       4
    _019147_                    u_core.u_link_reset.u_bypass/X                  149       0      23       3
    _019149_                    u_core.u_ring_reset.u_bypass/X                   69       0      12       3
    _003677_                    _082061_/Y                                    16360       4    2338       5
    _009950_                    _088326_/Y                                      165      26      25       3
    u_core.u_heap.init_running  u_core.u_heap.init_running$_DFFE_PN0P_/Q        423      64      61       3
    _003434_                    _081818_/Y                                       66      11      12       3
    u_core.u_mbist.bist_data    u_core.u_mbist.bist_data$_DFF_PN0_/Q            976      40     141       4

``_082061_`` is the inverter behind the scan enable's gate, and ``_088326_`` and
``_081818_`` are inverters among the sinks of ``init_running`` and ``bist_data``.
Constant nets and clocks get no tree.

Nets
----

Routed, slow corner, extracted wires. Cells count the buffers, inverters and
delay cells between the source and its sinks, levels the most of them on the
way to one sink, and delay the latest arrival at a sink less that at the
source. The scan enable is timed in shift with ``scan_en`` free, as the
hold repair after the clock tree times it. Its figures start at the gate of
``test_mode`` and ``scan_en``.

==================================  ======  =====  ======  ==========  =====  ======  ==========
net                                 sinks   before                     after
----------------------------------  ------  -------------------------  -------------------------
\                                           cells  levels  delay (ns)  cells  levels  delay (ns)
==================================  ======  =====  ======  ==========  =====  ======  ==========
core reset                          3,707   863    29      5.938       531    4       1.379
link reset                          149     50     27      5.568       23     3       0.853
ring reset                          69      23     15      3.297       12     3       0.716
scan enable (``shift_mode``)        16,361  2,889  25      11.081      2,344  6       3.956
``u_core.u_mbist.bist_data``        1,041   322    17      5.116       157    11      3.026
``u_core.u_heap.init_running``      587     134    13      5.073       89     9       2.324
==================================  ======  =====  ======  ==========  =====  ======  ==========

The BIST data bit still has 11 levels, because 66 of its sinks take it inverted
through a tree of their own, and setup repair put two inverters and hold repair
one delay cell ahead of the root. The scan enable's worst sink after the change
is a gate input behind five hold delay cells on the gate's own net, and every
other sink is within 2.84 ns of the gate. In the baseline, hold
repair had put delay cells inside the scan enable's chain, in front of 15,602 of
its sinks. With the trees it added none there. The gate of ``test_mode`` and
``scan_en`` stayed by its pads in the north, and it drives the 2.3 mm to the
inverter at the root with a 1.6 ns slew, inside the 2.5 ns limit.

Recovery and removal
--------------------

Func mode, routed, extracted wires, in one session per corner (mbist reads the
same). The tree rows take every path to the domain's reset pins from its
synchronizer. The pin rows take the reset pin's path to the synchronizer's own
flops, which the constraints bound to one period and whose hold is cut.

===================  ===========  ===========  ===========  ===========
slack (ns)           recovery     recovery     removal      removal
                     slow         fast         slow         fast
===================  ===========  ===========  ===========  ===========
core tree, before    1.289        5.448        1.225        0.420
core tree, after     5.835        7.197        1.453        0.524
link tree, before    3.173        7.097        1.949        0.720
link tree, after     7.860        8.931        1.206        0.444
ring tree, before    92.820       95.351       1.257        0.452
ring tree, after     95.440       96.382       1.119        0.413
core pin, before     3.038        3.765
core pin, after      1.683        3.234
link pin, before     3.547        4.424
link pin, after      2.894        4.149
ring pin, before     57.808       59.118
ring pin, after      55.096       58.054
===================  ===========  ===========  ===========  ===========

The worst recovery is now the core reset pin's path to its synchronizer, which
crosses 2.8 mm from the north-west pad to the centre. Removal is set by the
earliest sink. The core reset gains there, since its earliest sinks now sit four
levels down and no longer at the head of a chain. The link and ring trees are
so short that their release arrives sooner, and their removal slack falls. The
least removal slack, 0.413 ns at the fast corner, is on the ring reset.

Routed timing and the check
---------------------------

=======================================  ==========  ==========
routed, flow timing                      before      after
=======================================  ==========  ==========
setup WNS, func, capture, mbist (slow)   +0.157      +0.156
setup WNS, shift (slow)                  +9.157      +9.041
hold WNS, every mode (fast)              +0.068      +0.077
standard cells without fill              114,535     112,338
standard-cell area (um2)                 1,923,110   1,923,487
global-route overflow (tracks)           71          73
router violations                        0           0
=======================================  ==========  ==========

Total negative slack is 0 in every mode and corner. The sign-off command's
slack, electrical and clock checks passed on the routed chip with the trees::

    PASS  electrical   37 of 37 items passed, 348 s
    PASS  slack        78 of 78 items passed, 349 s
    PASS  clocks       35 of 35 items passed, 799 s
    figures: period_ns=8.474 setup_slack_ns=0.34514 hold_slack_ns=0.10097
    recovery/func/slow_1p08V_125C: 1.6951 ns (at least 0), core_rst_n to
      u_core.u_core_reset.second_q$_DFF_PN0_/RESET_B

The floorplan check now bounds every reset and scan-enable sink to 8 buffers or
inverters from its source. On the placement with trees::

    pass tree of u_core.u_core_reset.u_bypass: 3707 sinks, 4 to 4 levels
    pass tree of u_core.u_link_reset.u_bypass: 149 sinks, 3 to 3 levels
    pass tree of u_core.u_ring_reset.u_bypass: 69 sinks, 3 to 3 levels
    pass tree of _082060_: 16361 sinks, 0 to 6 levels

The bad case hangs one core reset flop behind a chain of 12 buffers, and the
check fails on it alone as well as with the other edits::

    FAIL tree of u_core.u_core_reset.u_bypass: 16 levels to
      u_core.u_trigger_path.u_marker_lock.resolved\[11\]\[6\]$_DFFE_PN0P_/RESET_B, over the bound of 8

On the placement of 9b24fe7 without trees the same check fails all four trees,
at 26, 20, 10 and 23 levels. The placed netlist with trees proved equal to the
RTL, and the flow checks and every check of the sign-off command's early run
passed on it.

Shift enable root with ``scan_en`` timed
----------------------------------------

Once shift timed ``scan_en`` (run record "Scan enable timed in shift"), the
first full build at 9b26bbb failed the floorplan check on the placed chip::

    FAIL tree of _082060_: 10 levels to u_core.u_link_rx.data_q\[6\]$_DFF_P_/SCE, over the bound of 8

The tree itself still had 5 levels under its inverter. The gate of
``test_mode`` and ``scan_en`` (``_082060_``, a ``sg13g2_nand2_2``) had stayed
beside its pads in the north, and its net ran 1.3 mm to the inverter at the
tree's root and 2 mm to a second sink, an ``o21ai`` in the south. That net is
left free of the tree, and with ``scan_en`` no longer a constant the repairs
worked on it: repair for slew put a ``buf_8`` on it, and setup repair replaced
that with four inverters in series ahead of the tree's inverter. Read at
placement, the paths through them had more than 13 ns of setup slack in
shift, so the chain was not needed for timing.

The tree step now moves a tree's driving gate to the tree's root when all of
its inputs come from pads, as it already moved each reset synchronizer with its
cells. The long wires are then the pads' own nets. Traced stage by stage on the
same placement (the step's cells after the trees, after repair for slew and
after setup repair):

==========================  ==========================  ==========================
stage                       driver stays by its pads    driver at the tree's root
==========================  ==========================  ==========================
trees built                 ``inv_2``, ``o21ai_1``      ``inv_2``, ``o21ai_1``
repair for slew             ``buf_8`` (load_slew)       unchanged
setup repair                ``inv_4`` + 3 ``inv_8``     one ``buf_1`` to the
                            ahead of the tree           ``o21ai`` branch
floorplan check             10 levels, failed           6 levels, passed
==========================  ==========================  ==========================

The same build stopped the chain trace at chain 4: repair for slew had used a
``sg13g2_dlygate4sd3_1`` as the buffer behind a marker-lock register that
feeds an SRAM's write data and the next scan flop. A delay cell is a buffer to
the shift data, and the trace now passes it as it passes buffers; all 16,274
scan flops are on their chains. The first release build, at 69e1052, passed
the check, and the release build at 9a702dc gave the same lines::

    pass all 16274 scan flops are on a chain
    pass every scan enable comes from inverted:_082060_ through buffers, at most 8 pins a net
    pass tree of u_core.u_core_reset.u_bypass: 3707 sinks, 4 to 4 levels
    pass tree of u_core.u_link_reset.u_bypass: 149 sinks, 3 to 3 levels
    pass tree of u_core.u_ring_reset.u_bypass: 69 sinks, 3 to 3 levels
    pass tree of _082060_: 16361 sinks, 2 to 6 levels
    check-floorplan: passed

Not checked
-----------

Not checked or not cured: repair estimates that coupling could flip eight nets
ahead of reset pins by up to 0.7 of the supply. At placement the worst is a
2.2 mm link reset tree net driven by the largest buffer, and after routing a
net between two slew buffers that repair put ahead of reset pins. The baseline
showed five such nets after routing. No sign-off check judges crosstalk. The
reset pins' paths in shift and capture, where test mode takes them straight
through the bypass, are not in the tables (sign-off reads 56.2 and 34.2 ns of
recovery there). No whole sign-off, DRC or LVS was run on the chip with trees in this run; the release run
(run record "Release 1.0") is the whole sign-off of the chip with them.
