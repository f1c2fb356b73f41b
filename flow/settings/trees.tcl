# reset and high-fanout trees
# Every reset synchronizer's output gets a tree, whatever its size, and so does
# every other net that reaches this many sinks through buffers and inverters, clocks
# and tie cells aside.
set tree_reset_drivers {u_core.u_*_reset.u_bypass/X}
set tree_min_sinks 500

# Every tree cell drives 8 pins at most, the Liberty fanout limit.
set tree_fanout 8

# tree buffers by the load they take (pF), smallest first
# The load counts the pins and 1.5 times the cluster's half perimeter of wire, at
# the kit's estimate for signal wires.
set tree_buffers {sg13g2_buf_2 0.06 sg13g2_buf_4 0.12 sg13g2_buf_8 0.25 sg13g2_buf_16 1e9}
set tree_wire_factor 1.5
set tree_wire_cap 0.000173
