# Scan shift mode of wisun_bb for the hand-off constraints

set bb_period   40.0
set ring_period 40.0

source [file join [file dirname [info script]] clocks.sdc]

# Shift through every chain with the clock gates open and the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports {rst_bb_n rst_ring_n}]

# Leave out the port drivers, loads and budgets, which belong to the top and the tester
source [file join [file dirname [info script]] crossings.sdc]
