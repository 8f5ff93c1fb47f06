# Clocks and margins of wisun_bb

# Create the clocks
create_clock -name clk_bb -period $bb_period [get_ports clk_bb]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

# Add jitter and skew margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Limit fanout and slew
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]
