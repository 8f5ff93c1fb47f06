# Detailed routing of wisun_bb

source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
open_stage_corners route_global
set_sram_hold_margin

# Route on the global guides
set drc_report $out_dir/route_drc.rpt
file delete -force $drc_report
detailed_route -bottom_routing_layer [lindex $detail_layers 0] -top_routing_layer [lindex $detail_layers 1] \
  -droute_end_iter $detail_end_iter -output_drc $drc_report -verbose 1

# Stop if the router left violations
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "route detail: $violations violations left"
if {$violations > 0} {
  save_stage route_detail_unfinished
  error "detailed routing did not converge: $violations violations, see $drc_report"
}

# Save before extraction, which drops the router's patches
save_stage route_detail

# Time on the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage route_detail
