# Functional change on the routed database, from the netlist difference in ECO_CHANGE

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] eco.tcl]

set ::clock_tree_built 1
open_stage_corners eco_start
set_sram_hold_margin

# Take the fill out and note every cell's place and every net's pins
remove_fillers
set places_before [cell_places]
set nets_before   [net_signatures]
set cells_before  [dict size $places_before]
global_route -start_incremental

# Add the new logic, join the new flops to clock leaves and scan chains, and remove the old cones
set ::eco_ties 0
set ::eco_removed_cells {}
source $::env(ECO_CHANGE)
puts "eco: [apply_change $eco_cells $eco_rewires] cells added from [file tail $::env(ECO_CHANGE)], [llength $eco_rewires] endpoints connected again"
join_scan_chains
puts "eco: [sweep_dead_logic] cells of the old cones removed"
set listing [open $out_dir/eco_removed.txt w]
puts $listing [join [lsort $::eco_removed_cells] "\n"]
close $listing
global_connect

# Mend the fanout, slew and capacitance that the new loads cost, then place the new cells in free rows with
# every other cell held. Only the nets that the change touched are mended: every other net met its limits
# with the routed base's parasitics, and the placement estimate here would take some of them for misses.
set held_nets {}
dict for {name terms} [net_signatures] {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $terms} {
    set net [[ord::get_db_block] findNet $name]
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
}
estimate_parasitics -placement
repair_design -max_utilization $max_utilization
foreach net $held_nets {
  $net setDoNotTouch 0
}
puts "eco: [llength $held_nets] nets that the change did not touch held out of the repair"
place_new_cells $places_before
puts "eco: [count_moved $places_before] existing cells moved"

# Route the changed nets again
puts "eco: [unroute_changed_nets $nets_before] nets to route again"
global_route -end_incremental
route_detailed eco_route
save_stage eco_route
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_corners eco_route

# Hold the allocator's loop to its own slack floor, by a larger setup uncertainty at its registers
set loop_pins [get_pins -of_objects [get_cells $eco_loop_registers] -filter "lib_pin_name == CLK"]
set_clock_uncertainty -setup [expr {$setup_uncertainty + $eco_loop_slack_min}] $loop_pins
puts "eco: [llength $loop_pins] allocator registers held to $eco_loop_slack_min ns of slack into them"

# Repair setup and hold where the change missed, and route the repaired nets again
set setup_slack [expr {1e9 * [sta::worst_slack_cmd max]}]
set hold_slack  [expr {1e9 * [sta::worst_slack_cmd min]}]
puts [format "eco: worst setup %.3f ns, worst hold %.3f ns after routing" $setup_slack $hold_slack]
if {$setup_slack < $eco_setup_margin || $hold_slack < 0} {
  set nets_before_repair [net_signatures]
  set cells_before_repair [cell_places]
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
  repair_timing -hold -hold_margin 0.0 -max_utilization $max_utilization
  place_new_cells $cells_before_repair
  set repair_cells [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $cells_before_repair]}]
  puts "eco: $repair_cells repair cells, [unroute_changed_nets $nets_before_repair] nets to route again"
  global_route -end_incremental
  route_detailed eco_repair
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  report_corners eco_repair
}

# Count what the change did to the start
set places_after [cell_places]
set added 0
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    incr added
  }
}
set removed 0
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    incr removed
  }
}
puts "eco: $added cells added, $removed removed, [count_moved $places_before] moved, against the start without fill"

# Stop where the change moved, resized or removed a spare cell, since a later metal-only change needs each
# where the base put it
set spares [dict keys $places_before $spare_prefix*]
if {[llength $spares] > 0} {
  set changed 0
  foreach name $spares {
    if {![dict exists $places_after $name] || [dict get $places_after $name] ne [dict get $places_before $name]} {
      incr changed
    }
  }
  puts "eco: $changed of [llength $spares] spare cells changed"
  if {$changed > 0} {
    error "eco: the change moved, resized or removed spare cells"
  }
}
set listing [open $out_dir/eco_moved.txt w]
dict for {name place} $places_after {
  if {[dict exists $places_before $name] && [lrange [dict get $places_before $name] 1 2] ne [lrange $place 1 2]} {
    puts $listing $name
  }
}
close $listing

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose
report_stage final
save_stage final
write_verilog -remove_cells $fill_cells $out_dir/final.v
