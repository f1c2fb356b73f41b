kind = "block"
kit = "ihp-sg13g2"
cells = 94000                  # planned size, taken at RTL freeze from the frozen RTL's synthesis (first estimate 32,000)

[limits]
ir_drop_pct = 1.6              # 2% at 1.25 times peak power

[routing]
top_layer = "TopMetal2"        # all seven metals

[decks]
density = true                 # filled chip

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# scan shift at 25 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]
[[timing.clock]]
name = ["link_clk", "link_out_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]
[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 3.0]

# functional, capture and memory BIST
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]
[[timing.clock]]
name = ["link_clk", "link_out_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# input link
[[timing.port]]
name = ["link_in_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
against = "pin"

# output link, against the forwarded clock
[[timing.port]]
name = ["link_out_*"]
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 5.0]
load_ff = 10000
against = "pin"

# register ring and BIST status
[[timing.port]]
name = ["ring_*", "bist_done", "bist_fail"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# clocks, resets and test pins
[[timing.port]]
name = ["*"]
modes = ["func", "capture", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# sustained rate, 29.5 M/s at 118 MHz
[[goal]]
figure = "bench_core_cycles_per_segment"
max = 4.0

# outline frozen with the RTL: 3130.08 um square die, 2449.44 um core at 53% utilization
[[goal]]
figure = "die_area_um2"
min = 9797000
max = 9798000
