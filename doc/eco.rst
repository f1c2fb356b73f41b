Revision 2 by ECO
=================

Revision 2 is revision 1 with the register ``LOCK_LOST`` and the ``ID``
0x4D540002 (interface chapter, section Registers). It is made on the routed
database of the released chip (``minorca``, the full-size die), before fill,
so that all other cells, their places, the supply grid and the clock tree's
cells stay as they were signed off. The compact derivative stays at revision
1. The RTL, scripts and constraints build revision 1, the mends of the
defects found at the pins included, and revision 2 is made again on each new
database of it. Revision 2 lives in patches and in one layout stage of its
own:

.. list-table::
   :header-rows: 1

   * - part
     - file
   * - RTL change
     - ``eco/rtl.patch``
   * - reference model and testbench
     - ``eco/model.patch``, ``eco/tb.patch``
   * - design file for sign-off
     - ``eco/design.json``
   * - layout stage
     - ``flow/revision2.tcl``, settings in ``flow/settings/revision2.tcl``
   * - sign-off
     - ``signoff/minorca_eco1.toml``

``make CHIP=minorca_eco1`` copies ``rtl/``, ``model/`` and ``tb/`` to
``build/minorca_eco1/source`` and applies the patches there, synthesizes the
patched RTL with the synthesis script of revision 1, brings the released
chip's database up to date, and runs the layout stage on it. Fill, the GDS,
extraction, hand-off views and every check then run as for revision 1, in
``build/minorca_eco1``.

Changed logic
-------------

The patch adds the flag register to the register file, and carries the
record decode's registered flush requests, one per channel, out through the
trigger path and the core to it. A flush request is exactly the event that
``LOCK_LOSSES`` counts. In the flat netlist the port chain holds no cells, so
the registers whose next state changes are these:

.. list-table::
   :header-rows: 1

   * - registers
     - next state
     - fan-in cone in the patched netlist
   * - ``u_reg_file.lock_lost[15:0]``, new
     - ``flush_request[c] | (lock_lost[c] & ~clear[c])``, where ``clear[c]``
       is a write strobe at 0x07 with data bit c, so a loss wins
     - 65 cells and 6 buffers, ending at 58 register outputs
   * - ``u_reg_file.response_data[15:0]``, ``u_reg_file.response_unknown``
     - the read multiplexer, which gains address 0x07 and the new ``ID``
       bits
     - 610 cells and 127 buffers, ending at 594 register outputs

Bits 31:16 of the response read 0 at 0x07 as before, so their cones do not
change. In scan shift the flop that follows the new flops in their chain also
takes a new scan input, which the functional comparison of sign-off leaves
out and the scan shift check covers. The two cones share the address decode, so synthesis of the patched
RTL of release 1.2 gave 661 cells for both, leaving out 133 buffers, and 16
flops, and synthesis of its frozen RTL 508 cells that feed only the old
response bits 15:0 and the hit flag. The ECO's goals were planned from these
counts (below).

Most of the new cones compute, net for net, what the old read multiplexer
already computes, since only the terms of 0x00 and 0x07 change. The stage
therefore copies only the logic that the change alters, 226 cells ending at
115 register outputs and 122 nets of the old multiplexer on the released
chip's present database, and keeps the rest in place.

ECO stage
---------

Before the stage, ``flow/eco_match.py`` simulates the patched synthesized
netlist and the released chip's routed netlist on the same 16,384 patterns.
Registers and SRAM outputs take random values seeded by their instances'
names, which both netlists share, ports by theirs, and the held address of
the register file runs through all 256 values 64 times, since an address
decode under random patterns is 0 almost everywhere. Each net of the patched
netlist whose values equal those of a frozen net gets that net as its twin.
Values with fewer than 256 ones or zeros are not matched, because a rare
condition, such as the decode of one address, looks like any other. With
1,024 patterns, each address four times, four response bits took a twin that
differed at 0x07 alone, and sign-off's equivalence check failed on them.
The routed netlist is simulated rather than the synthesized one, because the
repairs of the layout change the function of some nets that keep their
synthesized names (929 start nets on the mended released chip, some of them
inverted), and a twin must be a net of the database.

The stage reads the patched netlist, finds the changed registers by their
names, and walks each one's fan-in cone back to register, SRAM and port
outputs, which keep their names in the database, and to nets whose twin the
database holds. The cone's cells are copied in under new names (prefix
``rev2_``), synthesis buffers left out. The old cones of the changed registers
lose their loads when the registers take the new ones, and every cell that
then drives nothing but antenna diodes is removed, in turn with the cells
that fed only it. A wrong twin would show in sign-off's equivalence check,
which proves the final netlist equal to the patched one register by
register.

Placement
~~~~~~~~~

New cells are placed beside the logic they join, every start cell locked.
Each starts at the mean of the cells that drive it and that it drives, found
over 20 rounds since most of them are new, and is legalized into free sites
within 150 um. The flag flops fall between the register file's response
flops and the flush request flops, near the register file, whose read
multiplexer reads them, and the removed cells free sites in the same area.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

The flag flops run on the free-running ``core_clk`` and are reset by the core
reset, like the event counters. Each joins the nearest leaf of the
``core_clk`` tree with room (leaves take 8 sinks at most); those leaf
buffers are the clock taps that the frozen check names. The reset pin joins
the nearest net of the core reset tree with room. Every leaf of the
scan-enable tree already drives 8 flops, so the scan-enable pins take new
leaf buffers (``sg13g2_buf_2``), each of which joins the nearest start net of
the tree with room. A reset or scan-enable pin whose nearest net with room
lies over 150 um away takes such a buffer too, so the new flops share two
reset and two scan-enable buffers, which repair may buffer again.

The 16 flops are scan flops (``sg13g2_sdfrbpq_1``). They form one run, in
order of distance, inserted after the scan flop nearest to them that is
clocked from the same ``core_clk`` leaves, is not a synchronizer stage, and
whose output feeds one scan input alone. The chain therefore keeps one clock
and needs no lockup latch. The stage writes the chain list of revision 2 with
that chain 16 flops longer, and the integration notes give the lengths.

Each new flop adds a sink to its clock leaf, and the leaf's wire is routed
again, so the leaf's other sinks see more clock delay. ``make CHIP=minorca_eco1
eco-leaf-arrivals`` measures it at every sink of the touched leaves
(``runs/minorca_eco1/leaf-arrivals.txt``). Sign-off times every endpoint at
the slow and fast corners on the extracted layout.

Routing and repair
~~~~~~~~~~~~~~~~~~

Global routing runs incrementally around the edit. The nets routed again are
the new ones, the register outputs at the cones' edge that gain loads, the
nets that lose a load, and the clock, reset and scan-enable nets that gain
sinks. Repair then sizes the new cells and buffers the new and touched nets,
with every start cell and every untouched net held. As in the base flow,
setup is repaired in the functional and BIST modes and hold in scan shift,
which times the new scan links. The changed nets are
routed in detail, and antennas are checked on the detailed routes and
repaired there, up to three rounds. Fill, the GDS and extraction follow in the
stages of revision 1.

Timing of the new wires
~~~~~~~~~~~~~~~~~~~~~~~

The longest new path runs from a flush request flop to its flag, about 1.1 mm
by Manhattan distance, through one gate. At the slow corner such a wire with
repair buffers takes about 1 ns of the 8.47 ns period. The read multiplexer
keeps its start and end points, the held address and data registers and the
response registers, and its depth grows by at most one gate.

Own targets
~~~~~~~~~~~

The sign-off configuration of revision 2 holds these goals, set from the
figures above while the stage still copied the whole cones. A trial of that
stage on an earlier build of the same database, made while the script was
written, gave 827 cells added and 531 removed. Its first run on the database
that ``make`` builds routed 2,392 nets again by sign-off's count, which also
counts the nets of removed cells, and missed the last goal. The stage that
keeps the unchanged logic meets all five (run record "Revision 2 by ECO").

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - reason
   * - ``cells_moved``
     - 0
     - every start cell is locked
   * - ``cells_resized``
     - 0
     - repair may size only new cells
   * - ``cells_added``
     - at most 900
     - 661 cells, 16 flops and two leaf buffers, with 30% for repair
   * - ``cells_removed``
     - at most 650
     - 508 cells, with a quarter more for repair buffers and diodes
   * - ``nets_rerouted``
     - at most 2,000
     - about 680 new nets, 611 cone inputs, and the nets that lose or gain
       a pin
