# Case of the metal-only ECO B that needs a repair round: 0.4 ns more hold uncertainty at one register that
# the change's nets reach through its scan input, so that a spare delay cell must mend the miss
set pins [get_pins -quiet {u_slice_allocator.slice_uses\[3\]$_DFF_PP0_/CLK}]
if {[llength $pins] != 1} {
  error "case: no clock pin of u_slice_allocator.slice_uses\[3\]"
}
set_clock_uncertainty -hold 0.4 $pins
