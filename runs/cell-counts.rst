Cell counts by unit and the heap sizing parameter
=================================================

The plan estimates about 32,000 standard cells and names ``HEAP_FLOP_LEVELS``
(heap levels held in flops, 4 planned, 3 to 5 accepted) as the parameter that
sets size most. The chip was synthesized with the project's synthesis script
at the slow corner, with each unit kept as its own module so that its cells
can be counted, once for each accepted value. The RTL was that of the work
tree at f9910d7, with the trigger path's watermark and pool changes still in
progress.

.. list-table:: Cells by unit (SRAMs and pads not counted)
   :header-rows: 1

   * - unit
     - instances
     - ``HEAP_FLOP_LEVELS`` = 3
     - 4
     - 5
   * - ``merge_heap``
     - 1
     - 19,544
     - 20,268
     - 21,916
   * - ``trigger_wait``
     - 1
     - 16,836
     - 16,935
     - 16,973
   * - ``record_decode``
     - 1
     - 14,187
     - 14,504
     - 14,148
   * - ``watermark``
     - 1
     - 8,939
     - 8,921
     - 8,937
   * - ``slope_div``
     - 16
     - 7,396
     - 7,497
     - 7,355
   * - ``async_fifo``
     - 2
     - 6,785
     - 6,780
     - 6,805
   * - ``marker_lock`` (tables and control)
     - 1
     - 4,694
     - 4,722
     - 4,725
   * - ``dead_time``
     - 1
     - 4,430
     - 4,430
     - 4,440
   * - ``reg_file``
     - 1
     - 3,885
     - 3,881
     - 3,891
   * - ``interp``
     - 1
     - 3,121
     - 3,099
     - 3,117
   * - pads' core side, resets, scan muxes
     - 1
     - 1,650
     - 1,612
     - 1,619
   * - ``link_rx``, ``reg_ring``, ``link_tx``, ``mbist``, ``core_control``
     -
     - 1,551
     - 1,553
     - 1,542
   * - total
     -
     - 93,018
     - 94,202
     - 95,468
   * - registers
     -
     - 15,338
     - 15,764
     - 16,631
   * - area with SRAMs and pads (um\ :sup:`2`)
     -
     - 3,667,546
     - 3,645,417
     - 3,644,240
   * - SRAMs
     -
     - 12
     - 11
     - 10

The flat synthesis of the flow at the same commit gives 93,662 cells and
15,764 registers at ``HEAP_FLOP_LEVELS`` = 4.

The design is 2.9 times the planned cell count at every accepted value, and
the parameter moves the total by 1.3% either way, so it cannot bring the
count near 32,000. Setting it to 3 saves 1,184 cells but adds a twelfth SRAM
and 22,000 um\ :sup:`2` of area. The parameter stays at the planned 4.

The excess lies in the per-channel state of the trigger path, which the plan
did not count: the pending pool's 32 list heads, tails and counts with their
16-way selects (``trigger_wait``), the lock state and interval lengths of 16
channels (``record_decode``), 16 watermark bounds and their least
(``watermark``), and 16 dividers. The heap's parallel compares, added to
close its level loop, cost about 3,900 cells. Nothing was padded or cut to
move the count.
