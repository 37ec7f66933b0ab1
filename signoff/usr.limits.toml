# Upstream segment reassembler: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# planned size 31,000 instances; ceiling at twice that, since synthesis settings move the count by half
cells = 62000

[limits]
# 2% static drop at 1.25 times the peak workload's power is 1.6% at that power
ir_drop_pct = 1.6

[routing]
# signals on Metal1 to Metal5, block grid up to TopMetal1, TopMetal2 is the chip's
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# crossings between core_clk and reg_clk, and the asynchronous resets
max_delay_ns = 8.5

# core clock, 117.5 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

# register clock, 50 MHz, asynchronous to core_clk
[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# scan shift, 25 MHz on every clock pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# segment input, burst receivers adjacent
[[timing.port]]
name = "s_axis_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 10

# packet output, classifier across the die
[[timing.port]]
name = "m_axis_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]
driver = "sg13g2_buf_2"
load_ff = 20

# register port on reg_clk
[[timing.port]]
name = "csr_*"
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 10

# test access port on reg_clk
[[timing.port]]
name = "tap_*"
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 10

# scan data in shift, 25% of the 40 ns shift cycle each way
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

# sustained workload: one 8-byte beat per cycle in and out
[[goal]]
figure = "bench_in_words_per_cycle"
min = 1.0

[[goal]]
figure = "bench_out_words_per_cycle"
min = 1.0

# last beat of an in-sequence segment in to the last byte of its frame out, no contention
[[goal]]
figure = "bench_latency_cycles"
max = 14
