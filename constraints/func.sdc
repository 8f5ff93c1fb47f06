# Functional mode of wisun_bb

set bb_period   8.333
set ring_period 50.0
set scan_budget 2.0

source [file join [file dirname [info script]] clocks.sdc]

# Hold scan shift off, since the functional paths run only with scan_en low
set_case_analysis 0 [get_ports scan_en]
# Keep the reset synchronizers in the path, as test_mode bypasses them only on the tester
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ports.sdc]
source [file join [file dirname [info script]] crossings.sdc]
