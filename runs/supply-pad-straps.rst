Supply pads joined to the core ring
===================================

The first power grid on the full netlist (die 3160.32 um, core 2479.68 um) joined
the core ring to the pad ring only on the west and east edges. The grid generator
draws pad connections along TopMetal2's own direction alone, and there it joined
the supply rails that run through every pad rather than the supply pads
themselves. Of the twelve supply pads only the west and east VSS pads had a wire
of their net on them. The north and south pads, which face the heap's SRAMs and
strips, reached the core only through the pad ring's internal rails: about 1 mm
of them, some 0.5 ohm by their sheet resistance.

The same run left the Metal1 rail next to five SRAMs without a via up, because the
SRAM grid's 5 um halo matched the 5 um row cut and kept the mesh out of the row
beside the macro. The 7 um rings at 2 um spacing broke the 5 um spacing that
TopMetal2 needs between wires 5 um wide and longer than 50 um, and one ring
corner lost its TopMetal1 to TopMetal2 via.

The grid stage now gives every supply pad that the generator left out a strap of
its own. VDD, the outer ring, is reached on TopMetal2. VSS, the inner ring, is
reached on TopMetal1 under the VDD ring, and TopVia2 arrays join a strap to a ring
or pin on the other top metal. The SRAM grid's halo is 2 um inside the 5 um row
cut, and the rings are 4.9 um wide at 2 um spacing, 4 um from the core, which
still carries the 48 mA a side that the grid settings derive.

==============================================  ==========  =========
Grid stage                                      before      after
==============================================  ==========  =========
supply pads with a wire of their own net        2 of 12     12 of 12
rails beside SRAMs without a via up             5           0
ring spacing below the TopMetal2 rule           1 layer     none
ring corners without a via                      1           0
power-grid check, VDD and VSS                   connected   connected
==============================================  ==========  =========

Lines from the grid stage and the floorplan check after the change::

    grid: u_pad_vdd_north_0 joined to its ring on TopMetal2
    grid: u_pad_vss_north_0 joined to its ring on TopMetal1
    pass every supply pad has a strap to the core ring

Not checked yet: the straps and vias have seen no DRC deck and no router check,
since the flow stops at detailed placement, and no static drop has been computed,
since the power of the workload is not measured yet.
