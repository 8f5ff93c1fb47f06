# ECO A of wisun_bb on the routed database

set eco_tag eco_a
source [file join [file dirname [info script]] eco_change.tcl]
