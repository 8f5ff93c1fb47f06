# Clock tree of wisun_bb

source [file join [file dirname [info script]] backend.tcl]

open_stage_corners placed

# Fold buffers and inverters behind tie cells into tie cells, and give each load a tie cell of its own
# Timing repair leaves constant nets alone, so such a chain can drive long wires with slews far over the
# limit, which sign-off still counts. Spare cells are dont_touch and left alone, because the database
# refuses to remove them (ODB-0362) and a metal-only change needs them where they are.
proc fold_tie_chains {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set folded 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master kind] || [$inst isDoNotTouch]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      continue
    }
    set value ""
    foreach term [$input getITerms] {
      set driver [[$term getInst] getMaster]
      if {[$term isOutputSignal] && [$driver getName] eq "sg13g2_tiehi"} {
        set value 1
      } elseif {[$term isOutputSignal] && [$driver getName] eq "sg13g2_tielo"} {
        set value 0
      }
    }
    if {$value eq ""} {
      continue
    }
    if {[string match *inv* $master]} {
      set value [expr {1 - $value}]
    }
    set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
    set net [$output getNet]
    lassign [$inst getLocation] x y
    set name [$inst getName]
    odb::dbInst_destroy $inst
    if {$net eq "NULL"} {
      continue
    }
    set tie [odb::dbInst_create $block [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]] ${name}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
    incr folded
  }
  return $folded
}
set folded 0
while {[set count [fold_tie_chains]] > 0} {
  incr folded $count
}
puts "cts: $folded buffers and inverters behind tie cells folded"
global_connect
repair_tie_fanout
estimate_parasitics -placement

# Buffer the ports that still meet logic directly
buffer_ports -max_utilization $max_utilization

# Buffer the inputs under case analysis too, which buffer_ports leaves out
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[string match clk_* [$bterm getName]]} {
    continue
  }
  foreach term [$net getITerms] {
    if {![regexp {^sg13g2_(buf|inv)_} [[[$term getInst] getMaster] getName]]} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name [$bterm getName]_buffer
      puts "cts: buffered port [$bterm getName]"
      break
    }
  }
}
estimate_parasitics -placement

# Build the trees of clk_bb and clk_ring
# Clusters of 8 keep the leaves within the kit's fanout limit, which binds clock nets too.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# Read the constraints again, so that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_sram_hold_margin
estimate_parasitics -placement
report_corners cts_built

# Repair setup and hold at both corners
repair_design -max_utilization $max_utilization {*}$::env(FLOW_REPAIR_LATE_OPTIONS)
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $max_utilization
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
estimate_parasitics -placement

# Mend the slews of hold buffers on long nets, then the hold that this costs
repair_design -max_utilization $max_utilization {*}$::env(FLOW_REPAIR_LATE_OPTIONS)
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
estimate_parasitics -placement

# Legalize the new cells
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose
estimate_parasitics -placement

report_stage cts
save_stage cts
