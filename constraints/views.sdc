# Functional mode of wisun_bb for the hand-off timing views

set bb_period   8.333
set ring_period 50.0

source [file join [file dirname [info script]] clocks.sdc]

# Hold scan shift off, as in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Leave out the port drivers, loads and budgets, which belong to the top. A driving cell on the clock ports
# would be counted into every arc of the model.
source [file join [file dirname [info script]] crossings.sdc]
