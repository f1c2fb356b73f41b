Clock tree depth and buffer spacing
===================================

The first clock tree on the placed chip set the longest way between two tree
cells to 151.2 um (40 rows) and the skew limit to 0.15 ns. The builder met both,
but it did so with a chain of buffers on every branch: the core tree was 44 levels
deep and 6 ns long, and the link and ring trees were padded to 3.5 and 3.0 ns. With
the SRAMs clocked one level above their read-data registers, setup repair then ran
against a core tree that was over two thirds of the period long, and hold repair
at the fast corner inserted 3,218 buffers.

Without a set spacing the builder places its own cells. The core tree is then 13
levels deep and about 2.6 ns long, which is what the 2.4 mm from the north pad to
the south-west SRAMs needs. The skew limit is 0.2 ns, since 0.15 ns made the
builder hold back 0.41 ns for routing and pad the short branches again.

==========================================  ========  ============  ========  ============  ============
Tree settings (placed chip, slow corner)    levels    core (ns)     skew      link (ns)     ring (ns)
==========================================  ========  ============  ========  ============  ============
151.2 um spacing, skew 0.15 ns              44        5.93 - 6.00   67 ps     3.47 - 3.49   3.00 - 3.01
builder's spacing, skew 0.3 ns              14        2.53 - 2.77   243 ps    1.41 - 1.45   1.60 - 1.61
builder's spacing, skew 0.2 ns              13        2.63 - 2.75   124 ps    1.52 - 1.56   1.50 - 1.51
==========================================  ========  ============  ========  ============  ============

Lines from the tree stage with the settings kept::

    [INFO CTS-0017]     Max level of the clock tree: 13.
    [INFO CTS-0901]  Latency 2565.4 - 2672.4 ps, skew 107.0 ps, largest slew at a register 94.8 ps
    [INFO CTS-0901]  Latency 1583.3 - 1611.5 ps, skew 28.3 ps, largest slew at a register 91.5 ps
    [INFO CTS-0901]  Latency 1484.9 - 1496.3 ps, skew 11.4 ps, largest slew at a register 50.1 ps

The figures are from the first placement of the full netlist. Every leaf drives 8
sinks or fewer. The SRAMs leave the tree while it is built and
are joined to the first net above their nearest read-data register that has room
under the fanout limit. Each SRAM clock then arrives before all 64 of its
read-data registers (slow corner, after repair, in ns):

====================  =======  ==============  =============
SRAM                  clock    first register  last register
====================  =======  ==============  =============
heap level 4          2.557    2.711           2.776
heap level 7          2.381    2.698           3.034
heap level 9          2.564    2.698           2.786
marker A              2.625    2.698           2.865
pending B             2.331    2.725           2.805
====================  =======  ==============  =============

Not settled here: the link tree is the builder's, balanced over all 1,055 link
registers, so the input registers beside the west pad wait about 1.6 ns for a
clock that the east registers need. The forwarded clock leaves the tree about
0.7 ns ahead of the launch registers, which the output hold check needs.
