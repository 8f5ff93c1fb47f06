# Global routing of wisun_bb

source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
open_stage_corners cts
set_sram_hold_margin

# Take capacity off the crowded lower layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route, and read the congestion before anything else. The router fails on overflow of the real tracks,
# while edges that only pass the adjusted capacity are counted and reported.
proc route_checked {report} {
  file delete -force $report
  if {[catch {global_route -congestion_report_file $report -congestion_iterations $::route_iterations -verbose} message]} {
    save_stage route_global_congested
    error "global routing overflows, see $report: $message"
  }
  set edges 0
  if {[file exists $report]} {
    set channel [open $report]
    set edges [regexp -all -line {^violation type} [read $channel]]
    close $channel
  }
  puts "route global: no overflow, $edges gcell edges over the adjusted capacity"
}

set congestion_report $out_dir/congestion.rpt
route_checked $congestion_report

# Time on the global routes
estimate_parasitics -global_routing
report_corners route_global_routed

# Repair what the routes cost, and route the changed nets again
global_route -start_incremental
repair_design -max_utilization $max_utilization {*}$::env(FLOW_REPAIR_LATE_OPTIONS)

# Repair the slew of the scan and test enable trees with their case analysis lifted, where the late
# repair options are given
# Under case analysis the timer gives those nets no slew, while sign-off judges their slew in both modes,
# and a gated base hangs over a thousand more test enables on scan_en.
if {$::env(FLOW_REPAIR_LATE_OPTIONS) ne ""} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -max_utilization $max_utilization {*}$::env(FLOW_REPAIR_LATE_OPTIONS)
  read_constraints
  set_sram_hold_margin
}
repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement -max_displacement $detail_max_displacement
global_route -end_incremental

# Route every net again on the repaired netlist
route_checked $congestion_report
estimate_parasitics -global_routing

# Repair antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $out_dir/antenna_global.rpt
estimate_parasitics -global_routing

report_stage route_global
save_stage route_global
