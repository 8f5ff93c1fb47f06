# Timing repair of wisun_bb

source [file join [file dirname [info script]] common.tcl]

open_stage scan_stitch

time_slow_corner

# Leave out crosstalk buffering, which no limit of this block asks for
foreach command [split $::env(FLOW_REPAIR_PRELUDE) ";"] {
  if {[string trim $command] ne ""} {
    eval $command
  }
}

report_worst_slack -max
report_tns

# Buffer scan_en and resets too, although case analysis holds them
repair_design -max_utilization $max_utilization {*}$::env(FLOW_REPAIR_DESIGN_OPTIONS)
estimate_parasitics -placement

repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $max_utilization
estimate_parasitics -placement

report_worst_slack -max
report_tns

save_stage repair
