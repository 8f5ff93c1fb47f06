# Case of the metal-only ECO B that needs a repair round: a hold uncertainty of 0.5 ns, in place of the
# constraints' 0.05 ns, at one register whose D input a changed net drives (0.351 ns of hold slack at the fast
# corner without it, on the base of release 2.2), so that a spare delay cell must mend the miss
set pins [get_pins -quiet {u_cca_decision.busy\[0\]$_DFF_PP0_/CLK}]
if {[llength $pins] != 1} {
  error "case: no clock pin of u_cca_decision.busy\[0\]"
}
set_clock_uncertainty -hold 0.5 $pins
