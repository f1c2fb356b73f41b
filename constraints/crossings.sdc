# The three source clocks are asynchronous. Data passes between them only through
# synchronizers, or held stable behind a synchronized qualifier, so every path between
# two of them is bounded to the faster period instead of timed, and its hold check is cut.
# The same bound covers the synchronized ring reset into the reset synchronizer of the
# core's half of the ring handshake.
foreach launch {core_clk link_clk ring_clk} {
  foreach capture {core_clk link_clk ring_clk} {
    if {$launch eq $capture} continue
    set bound [expr {min($clock_period($launch), $clock_period($capture))}]
    set_max_delay -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture] $bound
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# Outside test mode a reset pin reaches only reset synchronizers, whose release is
# asynchronous to every clock, so the pin's path is bounded to its domain's period.
if {$minorca_mode in {func mbist}} {
  foreach {port clock} {core_rst_n core_clk link_rst_n link_clk ring_rst_n ring_clk} {
    set_max_delay -ignore_clock_latency -from [get_ports $port] $clock_period($clock)
    set_false_path -hold -from [get_ports $port]
  }
}

# In shift and capture, test mode takes each reset pin straight to the clears of its
# domain, the ring's also to those of the core's half of the ring handshake, and the
# core and link pins to the reset-state synchronizers of the others. The tester moves
# a reset pin only in a cycle of its own, with no clock pulse, so the pin is bounded
# to one tester cycle (40 ns) after the latest strobe of any input (the ring's, at 40 ns).
if {$minorca_mode in {shift capture}} {
  foreach port {core_rst_n link_rst_n ring_rst_n} {
    set_max_delay -ignore_clock_latency -from [get_ports $port] 80.0
    set_false_path -hold -from [get_ports $port]
  }
}

# bist_en is static while the chip runs and is synchronized wherever it is read,
# so in the test modes that leave it free its path is bounded to one core period.
set_max_delay -ignore_clock_latency -from [get_ports bist_en] $clock_period(core_clk)
set_false_path -hold -from [get_ports bist_en]
