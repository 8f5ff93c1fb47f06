# Timing ECO on the routed database of wisun_bb

source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
open_stage_corners route_detail
set_sram_hold_margin

# Time on the wires that detailed routing extracted
read_spef $out_dir/route_detail.spef

# Keep some hold on the routed base. ECO A's rerouting took 19 ps of hold from an SRAM pin of the spared
# base, which had kept 17 ps, and its repair then added 22 buffers for that one miss.
set route_hold_margin 0.03
set eco_hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $route_hold_margin}]
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
set setup_slack [expr {1e9 * [sta::worst_slack_cmd max]}]
set hold_slack  [expr {1e9 * [sta::worst_slack_cmd min]}]
puts [format "route eco: worst setup %.3f ns, worst hold %.3f ns, margins %.3f and %.3f ns" \
  $setup_slack $hold_slack $eco_setup_margin $eco_hold_margin]

# Keep the routed database as it is when nothing misses
if {$setup_slack >= $eco_setup_margin && $hold_slack >= $eco_hold_margin} {
  foreach suffix {odb def} {
    file copy -force $out_dir/route_detail.$suffix $out_dir/route_eco.$suffix
  }
  puts "route eco: no violation, the routed database is kept unchanged"
  report_stage route_eco
  exit
}

# Repair the misses with the unchanged cells held in place
set before [net_signatures]
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend held $inst
  }
}
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
foreach inst $held {
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement $detail_max_displacement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Take the wires off each net whose pins changed, moved or were resized
set after [net_signatures]
set touched 0
dict for {name terms} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "route eco: [expr {[llength [[ord::get_db_block] getInsts]] - [llength $held]}] cells added, $touched nets to route again"

# Route the touched nets
global_route -end_incremental
route_detailed route_eco

# Save before extraction, which drops the router's patches
save_stage route_eco
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage route_eco
