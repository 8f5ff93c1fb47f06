# Functional ECO steps on a routed database

# Record the place of every placed cell
proc cell_places {} {
  set result [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $result
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_term {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return "NULL"
}

proc input_count {net} {
  set count 0
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Find the term of INST/PIN in the database
proc find_term {spec} {
  set slash [string last / $spec]
  set inst [[ord::get_db_block] findInst [string range $spec 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    return "NULL"
  }
  return [$inst findITerm [string range $spec [expr {$slash + 1}] end]]
}

# Trace a clock net up through buffers to a port, and say whether a clock gate lies on the way
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [output_term $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# The database net of a reference from the change, nearest to a place
# A reference is {new NAME}, {const 0|1}, {port NAME} or {net NAME DRIVER LOAD...}; loads stand for the
# buffered copies of the same signal, so the nearest one is taken.
proc resolve_reference {ref place {fanout_limit 0}} {
  set block [ord::get_db_block]
  switch [lindex $ref 0] {
    new {
      set net [$block findNet [lindex $ref 1]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $ref 1]]
      }
      return $net
    }
    const {
      set master [expr {[lindex $ref 1] ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set pin    [expr {[lindex $ref 1] ? "L_HI" : "L_LO"}]
      set name "${::eco_tag}_tie_[incr ::eco_ties]"
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      $tie setLocation {*}$place
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $pin] connect $net
      lappend ::eco_new_cells $tie
      return $net
    }
    port {
      set bterm [$block findBTerm [lindex $ref 1]]
      if {$bterm eq "NULL"} {
        error "eco: no port [lindex $ref 1]"
      }
      set net [$bterm getNet]
      # Logic reads an input through its port buffer
      if {[input_count $net] == 1} {
        foreach term [$net getITerms] {
          set inst [$term getInst]
          if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
            set buffered [[$inst findITerm X] getNet]
            if {$buffered ne "NULL"} {
              return $buffered
            }
          }
        }
      }
      return $net
    }
    net {
      set best "NULL"
      set best_distance inf
      foreach spec [lrange $ref 2 end] {
        set term [find_term $spec]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
          continue
        }
        set net [$term getNet]
        if {$fanout_limit > 0 && [input_count $net] >= $fanout_limit} {
          continue
        }
        set d [distance [inst_center [$term getInst]] $place]
        if {$d < $best_distance} {
          set best $net
          set best_distance $d
        }
      }
      if {$best eq "NULL"} {
        set best [$block findNet [lindex $ref 1]]
      }
      if {$best eq "NULL"} {
        error "eco: no net for $ref"
      }
      return $best
    }
  }
  error "eco: unknown reference $ref"
}

# Place of each new cell: the mean of the existing cells that it connects to, or of its new neighbours
proc change_places {cells rewires} {
  set block [ord::get_db_block]
  set anchors [dict create]
  set drives [dict create]
  foreach cell $cells {
    lassign $cell name master sequential pins
    dict set anchors $name {}
    foreach {pin ref} $pins {
      switch [lindex $ref 0] {
        net {
          set term [find_term [lindex $ref 2]]
          if {$term ne "NULL"} {
            dict lappend anchors $name [inst_center [$term getInst]]
          }
        }
        new {
          dict lappend drives [lindex $ref 1] $name
        }
      }
    }
  }
  foreach rewire $rewires {
    lassign $rewire owner pin ref
    if {[lindex $ref 0] ne "new" || $owner eq "port"} {
      continue
    }
    set inst [$block findInst $owner]
    foreach name [expr {[dict exists $drives [lindex $ref 1]] ? [dict get $drives [lindex $ref 1]] : {}}] {
      dict lappend anchors $name [inst_center $inst]
    }
  }
  set places [dict create]
  for {set round 0} {$round < 8} {incr round} {
    foreach cell $cells {
      lassign $cell name master sequential pins
      set points [dict get $anchors $name]
      foreach {pin ref} $pins {
        if {[lindex $ref 0] eq "new"} {
          foreach other [dict get $drives [lindex $ref 1]] {
            if {$other ne $name && [dict exists $places $other]} {
              lappend points [dict get $places $other]
            }
          }
        }
      }
      if {[llength $points] > 0} {
        set x [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / double([llength $points]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double([llength $points]))}]
        dict set places $name [list $x $y]
      }
    }
  }
  return $places
}

# Build the change: new cells, their nets, and the endpoints connected again
proc apply_change {cells rewires} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set places [change_places $cells $rewires]
  set ::eco_new_cells {}
  set ::eco_new_flops {}
  set ::eco_old_nets {}

  # Create the cells, flops as their scan twins
  foreach cell $cells {
    lassign $cell name master sequential pins
    if {![dict exists $places $name]} {
      error "eco: no place found for $name"
    }
    if {$sequential} {
      set master [string map [list sg13g2_ $::scan_twin_prefix] $master]
    }
    # Escape bus brackets as the database writes the synthesized names, or the DEF reads them as bus bits
    set inst [odb::dbInst_create $block [$db findMaster $master] [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      error "eco: cannot create $name of $master"
    }
    $inst setLocation {*}[dict get $places $name]
    $inst setPlacementStatus PLACED
    lappend ::eco_new_cells $inst
    if {$sequential} {
      lappend ::eco_new_flops $inst
    }
  }

  # Connect them
  foreach cell $cells {
    lassign $cell name master sequential pins
    set inst  [$block findInst [string map {[ \\[ ] \\]} $name]]
    set place [dict get $places $name]
    foreach {pin ref} $pins {
      if {$sequential && $pin eq "CLK"} {
        set net [clock_leaf $ref $place]
      } else {
        set net [resolve_reference $ref $place]
      }
      [$inst findITerm $pin] connect $net
    }
  }

  # Connect the changed endpoints to their new cones
  foreach rewire $rewires {
    lassign $rewire owner pin ref
    if {$owner eq "port"} {
      connect_output_port $pin $ref
      continue
    }
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} {
      error "eco: no cell $owner"
    }
    set term [$inst findITerm $pin]
    set old [$term getNet]
    set net [resolve_reference $ref [inst_center $inst]]
    $term disconnect
    $term connect $net
    if {$old ne "NULL"} {
      lappend ::eco_old_nets $old
    }
  }
  return [llength $::eco_new_cells]
}

# An output port takes its new value through its port buffer
proc connect_output_port {port ref} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  set driver [output_term $net]
  if {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    set term [[$driver getInst] findITerm A]
  } else {
    error "eco: output $port has no port buffer"
  }
  set old [$term getNet]
  $term disconnect
  $term connect [resolve_reference $ref [inst_center [$driver getInst]]]
  lappend ::eco_old_nets $old
}

# The clock leaf for a new flop: the nearest net that clocks flops from the same root, below the fanout limit
proc clock_leaf {ref place} {
  if {[lindex $ref 0] eq "net"} {
    return [resolve_reference $ref $place $::eco_leaf_fanout_max]
  }
  if {[lindex $ref 0] ne "port"} {
    error "eco: clock reference $ref"
  }
  set root [lindex $ref 1]
  set best "NULL"
  set best_distance inf
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [input_count $net] >= $::eco_leaf_fanout_max} {
      continue
    }
    set nearest inf
    set flops 0
    foreach term [$net getITerms] {
      if {![$term isOutputSignal] && [[$term getMTerm] getName] eq "CLK" && [[$term getInst] findITerm SCD] ne "NULL"} {
        incr flops
        set nearest [expr {min($nearest, [distance [inst_center [$term getInst]] $place])}]
      }
    }
    if {$flops == 0 || $nearest >= $best_distance || [clock_root $net] ne $root} {
      continue
    }
    set best $net
    set best_distance $nearest
  }
  if {$best eq "NULL"} {
    error "eco: no clock leaf of $root with a free sink"
  }
  puts "eco: clock leaf [$best getName] ([input_count $best] sinks) at [format %.1f [expr {$best_distance / 1000.0}]] um"
  return $best
}

# The scan flop that a net reaches through buffers and inverter pairs, or an empty string at the scan output
proc next_scan_flop {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "SCD"} {
      return $inst
    }
    if {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
      set output [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
      set found [next_scan_flop [$output getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Every chain as a list of flops, from scan_in to scan_out
proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {$index <= $::scan_chain_ring} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while {[set flop [next_scan_flop $net]] ne ""} {
      lappend chain $flop
      set net [[$flop findITerm Q] getNet]
      if {[llength $chain] > 100000} {
        error "eco: chain $index does not end"
      }
    }
    lappend chains $chain
  }
  return $chains
}

# Put each new flop into a chain that the equal split of the clk_bb flops makes one longer, after its nearest
# flop whose output feeds the next scan input directly
proc join_scan_chains {} {
  set chains [trace_chains]
  set total [llength $::eco_new_flops]
  for {set index 0} {$index < $::scan_chains_bb} {incr index} {
    incr total [llength [lindex $chains $index]]
  }
  set deficit {}
  for {set index 0} {$index < $::scan_chains_bb} {incr index} {
    set target [expr {($index + 1) * $total / $::scan_chains_bb - $index * $total / $::scan_chains_bb}]
    lappend deficit [expr {$target - [llength [lindex $chains $index]]}]
  }
  puts "eco: chains of clk_bb get [join $deficit { }] more flops"
  foreach flop $::eco_new_flops {
    if {[clock_root [[$flop findITerm CLK] getNet]] ne "clk_bb"} {
      error "eco: [$flop getName] is not on clk_bb"
    }
    set place [inst_center $flop]
    set best ""
    set best_distance inf
    for {set index 0} {$index < $::scan_chains_bb} {incr index} {
      if {[lindex $deficit $index] <= 0} {
        continue
      }
      foreach inst [lindex $chains $index] {
        set d [distance [inst_center $inst] $place]
        if {$d >= $best_distance} {
          continue
        }
        set q [[$inst findITerm Q] getNet]
        foreach term [$q getITerms] {
          if {[[$term getMTerm] getName] eq "SCD"} {
            set best [list $index $inst $term]
            set best_distance $d
          }
        }
      }
    }
    if {$best eq ""} {
      error "eco: no chain to join for [$flop getName]"
    }
    lassign $best index inst next
    [$flop findITerm SCD] connect [[$inst findITerm Q] getNet]
    [$flop findITerm SCE] connect [[$inst findITerm SCE] getNet]
    $next disconnect
    $next connect [[$flop findITerm Q] getNet]
    lset deficit $index [expr {[lindex $deficit $index] - 1}]
    set position [lsearch -exact [lindex $chains $index] $inst]
    lset chains $index [linsert [lindex $chains $index] [expr {$position + 1}] $flop]
    puts [format "eco: %s joins chain %d after %s, %.0f um away" [$flop getName] $index [$inst getName] \
      [expr {$best_distance / 1000.0}]]
  }

  write_scan_chains
}

# Write the chains as the stitch reports them
proc write_scan_chains {} {
  set report [open $::out_dir/scan_chains.rpt w]
  puts $report [format "%-6s %7s  %-40s %s" chain length first last]
  set index 0
  foreach chain [trace_chains] {
    puts $report [format "%-6d %7d  %-40s %s" $index [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
  }
  close $report
}

# Tell whether a spare cell is free: its tied inputs still hang on tie cells and nothing reads its output
# A spare flop's output always feeds its scan chain, and its clock, reset and scan pins are wired in the base.
proc spare_free {inst} {
  set flop [expr {[$inst findITerm SCD] ne "NULL"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {!$flop && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        return 0
      }
      continue
    }
    if {![$iterm isInputSignal] || ($flop && $pin ne "D")} {
      continue
    }
    if {$net eq "NULL"} {
      return 0
    }
    set tied 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

# Remove the gates that drive nothing any more, from the old cones back
proc sweep_dead_logic {} {
  set block [ord::get_db_block]
  set removed 0
  set queue $::eco_old_nets
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[catch {$net getName}] || [input_count $net] > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [output_term $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [llength [$inst getITerms]] == 0} {
      continue
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [$term getNet]
      }
    }
    lappend ::eco_removed_cells [$inst getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    lappend queue {*}$inputs
  }
  return $removed
}

# Legalize the cells that the start did not have, with every other cell held
proc place_new_cells {start} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start [$inst getName]]} {
      lappend held $inst
    }
  }
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement -max_displacement $::detail_max_displacement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc count_moved {before} {
  set moved 0
  dict for {name place} [cell_places] {
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [lrange $place 1 2]} {
      incr moved
    }
  }
  return $moved
}

# Take the wires off each net whose pins changed, moved or were resized, and count them
proc unroute_changed_nets {before} {
  set touched 0
  dict for {name terms} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
      set net [[ord::get_db_block] findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  return $touched
}
