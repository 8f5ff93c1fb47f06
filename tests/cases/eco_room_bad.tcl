# Bad input of the ECO allowance check: clk_bb at 5 ns, room for a change ten times the core, and 1,000 new flops
create_clock -name clk_bb -period 5.0 [get_ports clk_bb]
set_propagated_clock [get_clocks clk_bb]
set_clock_uncertainty -setup 0.25 [get_clocks clk_bb]
set eco_room {u_slice_allocator.* 50000000 u_cca_decision.* 1000}
set eco_new_flops {u_slice_allocator.* 1000 u_cca_decision.* 2}
