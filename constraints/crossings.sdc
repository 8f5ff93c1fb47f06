# Crossings and asynchronous inputs of wisun_bb

# The two clocks have no phase relation. Every path between them is bounded to one period of the faster clock,
# measured without the clock trees, and has no hold check.
set crossing_bound [expr {min($bb_period, $ring_period)}]

# Ring bridge, clk_ring to clk_bb
# The request level enters clk_bb only through its two-stage synchronizer, so the path into the first stage needs
# a bound and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ring] -to [get_pins {u_ring_bridge.u_sync_request.stage1*/D}]
set_false_path -hold -from [get_clocks clk_ring] -to [get_pins {u_ring_bridge.u_sync_request.stage1*/D}]
# The held write flag, address and write data stay stable from before the request rises until the acknowledge has
# returned, and clk_bb takes them only after the synchronized request, so a bound shorter than that delay is enough.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_bb]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_bb]

# Ring bridge, clk_bb to clk_ring
# The acknowledge level enters clk_ring only through its two-stage synchronizer, so the path into the first stage
# needs a bound and no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_bb] -to [get_pins {u_ring_bridge.u_sync_acknowledge.stage1*/D}]
set_false_path -hold -from [get_clocks clk_bb] -to [get_pins {u_ring_bridge.u_sync_acknowledge.stage1*/D}]
# The response data and status are held in clk_bb registers while the acknowledge is up, and clk_ring takes them
# only after the synchronized acknowledge, so a bound shorter than that delay is enough.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_bb] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_bb] -to [get_clocks clk_ring]

# Resets
# rst_bb_n is asserted asynchronously and released through the two-stage synchronizer u_reset_sync_bb, so its path
# needs a bound and no hold check. In shift mode the bypass makes it the reset of every clk_bb register.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_bb_n] -to [get_clocks clk_bb]
set_false_path -hold -from [get_ports rst_bb_n] -to [get_clocks clk_bb]
# The ring domain sees the baseband reset through its own synchronizer u_reset_sync_bb_ring, bounded in the same way.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_bb_n] -to [get_clocks clk_ring]
set_false_path -hold -from [get_ports rst_bb_n] -to [get_clocks clk_ring]
# rst_ring_n is asserted asynchronously and released through the two-stage synchronizer u_reset_sync_ring, bounded
# in the same way.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_ring_n] -to [get_clocks clk_ring]
set_false_path -hold -from [get_ports rst_ring_n] -to [get_clocks clk_ring]
