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

# Hold the spare flops' size through repair, which would otherwise upsize those on long scan wires. The
# flag comes off again before the tree, whose builder stops at a dont_touch flop (ODB-0370).
set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && [[$inst getMaster] getName] eq $spare_flop} {
    $inst setDoNotTouch 1
    lappend spare_flops $inst
  }
}
puts "repair: [llength $spare_flops] spare flops held"

# Buffer scan_en and resets too, although case analysis holds them
repair_design -max_utilization $max_utilization {*}$::env(FLOW_REPAIR_DESIGN_OPTIONS)
estimate_parasitics -placement

repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $max_utilization
estimate_parasitics -placement

report_worst_slack -max
report_tns

foreach inst $spare_flops {
  $inst setDoNotTouch 0
}

save_stage repair
