# Scan shift mode of wisun_bb

set bb_period   40.0
set ring_period 40.0
set scan_budget 10.0

source [file join [file dirname [info script]] clocks.sdc]

# Select the scan inputs of every flip-flop and open every clock gate for shifting
set_case_analysis 1 [get_ports scan_en]
# Bypass the reset synchronizers so that the tester drives the resets directly
set_case_analysis 1 [get_ports test_mode]
# Hold both resets inactive, as an asserted reset would clear the chains while they shift
set_case_analysis 1 [get_ports {rst_bb_n rst_ring_n}]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
