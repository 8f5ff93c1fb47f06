# Back-end settings and steps of wisun_bb

source [file join [file dirname [info script]] common.tcl]

# Fast corner libraries
set cell_lib_fast  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_libs_fast {}
foreach lib $sram_libs_slow {
  lappend sram_libs_fast [string map {_slow_1p08V_125C _fast_1p32V_m55C} $lib]
}

# Clock tree
set cts_cluster_size 8
set cts_max_skew     0.25

# Timing repair
# The SRAMs' input hold times are 0.3 to 0.4 ns at the fast corner and rise steeply with slew, so their clock
# pins get a larger hold uncertainty than the registers'.
set hold_margin           0.05
set sram_hold_uncertainty 0.15
set sram_clock_pins       {*.u_sram/A_CLK *.u_sram/B_CLK}

# Global routing
set route_adjustments {Metal2 0.6 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_iterations  100
set antenna_cell      sg13g2_antennanp
set antenna_margin    30

# Detailed routing
set detail_layers   {Metal1 Metal5}
set detail_end_iter 64

# Finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Open a stage at the slow and the fast corner
proc open_stage_corners {name} {
  read_db $::out_dir/$name.odb
  define_corners slow fast
  foreach lib [concat [list $::cell_lib_slow] $::sram_libs_slow] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat [list $::cell_lib_fast] $::sram_libs_fast] {
    read_liberty -corner fast $lib
  }
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  foreach command [split $::env(FLOW_REPAIR_PRELUDE) ";"] {
    if {[string trim $command] ne ""} {
      eval $command
    }
  }
}

# Route in detail, and stop with the unfinished database saved if the router left violations
proc route_detailed {stage} {
  set drc_report $::out_dir/${stage}_drc.rpt
  file delete -force $drc_report
  detailed_route -bottom_routing_layer [lindex $::detail_layers 0] -top_routing_layer [lindex $::detail_layers 1] \
    -droute_end_iter $::detail_end_iter -output_drc $drc_report -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
  }
  puts "$stage: $violations violations left"
  if {$violations > 0} {
    save_stage ${stage}_unfinished
    error "detailed routing did not converge: $violations violations, see $drc_report"
  }
}

# Give the SRAMs' clock pins their own hold uncertainty
proc set_sram_hold_margin {} {
  set pins [get_pins -quiet $::sram_clock_pins]
  if {[llength $pins] == 0} {
    error "no SRAM clock pin matches $::sram_clock_pins"
  }
  set_clock_uncertainty -hold $::sram_hold_uncertainty $pins
}

# Print and record the worst setup and hold slack and the TNS of each corner
proc report_corners {stage} {
  set report [open $::out_dir/${stage}_corners.rpt w]
  puts $report [format "%-14s %-6s %9s %9s %9s %9s" stage corner wns_ns tns_ns hold_ns hold_tns_ns]
  foreach corner {slow fast} {
    set scene [sta::find_corner $corner]
    set line [format "%-14s %-6s %9.3f %9.3f %9.3f %9.3f" $stage $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
    puts $report $line
    puts "timing: $line"
  }
  close $report
}

# Write the paths, limits, skew and area of a stage
proc report_stage {stage} {
  report_corners $stage
  sta::redirect_file_begin $::out_dir/${stage}_timing.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 -format end
  report_checks -path_delay min -corner fast -group_path_count 5 -format end
  report_checks -path_delay max -corner slow -path_group clk_bb -group_path_count 2 -fields {fanout capacitance slew}
  report_checks -path_delay min -corner fast -path_group clk_bb -group_path_count 2 -fields {fanout capacitance slew}
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_clock_skew
  report_clock_latency
  report_design_area
  sta::redirect_file_end
}

# Record each net's pins with the masters and places of their cells
proc net_signatures {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set result [$net getName] [lsort $terms]
  }
  return $result
}
