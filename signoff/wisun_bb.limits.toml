# Wi-SUN FSK baseband, the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# about 32,000 cells planned; the bar is twice that, since synthesis settings alone move the count by half
cells = 64000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clk_bb at 120 MHz, clk_ring at 20 MHz, both at 25 MHz in scan shift
[[timing.clock]]
name = "clk_bb"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# converter streams, the front-end interface block abuts
[[timing.port]]
name = ["adc_*", "dac_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# frame ports, the host bridge sits across a channel
[[timing.port]]
name = ["tx_axis_*", "rx_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# synthesizer control, the analog front end is distant
[[timing.port]]
name = ["synth_*"]
modes = ["func"]
output_ns = [0.0, 4.5]

# register ring, 20 ns of its 50 ns period
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# transmit request to synthesizer port, uncontended
[[goal]]
figure = "bench_max_tx_latency_cycles"
max = 26

# one neighbor resolved per cycle: 512 results span 511 cycles
[[goal]]
figure = "bench_hop_sweep_cycles"
max = 511

# the allocator commits in the cycle that the channel arrives
[[goal]]
figure = "bench_max_alloc_commit_cycles"
max = 1

# outline frozen with the RTL: a 2:1 core at 46% starting utilization gives a die of 3,172.80 x 1,598.94 um
[[goal]]
figure = "die_area_um2"
max = 5073200
