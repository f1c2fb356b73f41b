# periods
if {$minorca_mode eq "shift"} {
  # the tester drives every clock pad at 25 MHz
  array set clock_period {core_clk 40.0 link_clk 40.0 ring_clk 40.0}
} else {
  array set clock_period {core_clk 8.474 link_clk 10.0 ring_clk 100.0}
}

# source clocks
create_clock -name core_clk -period $clock_period(core_clk) [get_ports core_clk]
create_clock -name link_clk -period $clock_period(link_clk) [get_ports link_clk]
create_clock -name ring_clk -period $clock_period(ring_clk) [get_ports ring_clk]

# forwarded link clock
create_generated_clock -name link_out_clk -source [get_ports link_clk] -divide_by 1 [get_ports link_out_clk]

# Each edge at the forwarded clock's own port is timed against the edge of link_clk
# that launches it, and asks nothing of the board. Against the rising edge alone, the
# falling one would be due half a period after it left, which the pad nearly takes.
set_output_delay -clock link_clk -rise -max 0.0 [get_ports link_out_clk]
set_output_delay -clock link_clk -rise -min 0.0 [get_ports link_out_clk]
set_output_delay -clock link_clk -clock_fall -fall -max 0.0 -add_delay [get_ports link_out_clk]
set_output_delay -clock link_clk -clock_fall -fall -min 0.0 -add_delay [get_ports link_out_clk]

# uncertainty
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks {link_clk link_out_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {link_clk link_out_clk}]
set_clock_uncertainty -setup 3.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Clocks are ideal until the tree is built. Until then the forwarded clock is given
# the delay of its output pad into the board load, which its data passes too. It is
# source latency, since it lies ahead of the port where the clock is defined, so that
# the port's own check sees it too.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency -source 4.2 [get_clocks link_out_clk]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
