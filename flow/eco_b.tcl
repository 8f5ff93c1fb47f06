# ECO B of wisun_bb on the routed database

set eco_tag eco_b
source [file join [file dirname [info script]] eco_change.tcl]
