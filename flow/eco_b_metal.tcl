# Metal-only ECO B of wisun_bb on spare cells

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] eco.tcl]

set eco_tag eco_b
set ::clock_tree_built 1
open_stage_corners eco_start
set_sram_hold_margin

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Hold the allocator's loop to its own slack floor, as the all-layer change does
set loop_pins [get_pins -of_objects [get_cells $eco_loop_registers] -filter "lib_pin_name == CLK"]
set_clock_uncertainty -setup [expr {$setup_uncertainty + $eco_loop_slack_min}] $loop_pins

# Time the start on its extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_corners eco_start

# Note every cell's place, fill included, and every net's pins
set places_before [cell_places]
set nets_before   [net_signatures]
global_route -start_incremental

proc um {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

proc cell_function {master} {
  return [regsub {^sdf} [regsub {^sg13g2_(.*)_[0-9]+$} $master {\1}] df]
}

# A cell of a function that runs out is built from others of the mix. Each part names its pins' sources:
# a pin of the cell it stands for, or a net between the parts (t0 to t2).
set decomposition {
  a221oi {{a22oi {A1 A1 A2 A2 B1 B1 B2 B2 Y t0}} {inv {A t0 Y t1}} {nor2 {A t1 B C1 Y Y}}}
  nand3  {{and2 {A A B B X t0}} {nand2 {A t0 B C Y Y}}}
  nor3   {{or2 {A A B B X t0}} {nor2 {A t0 B C Y Y}}}
  a21oi  {{and2 {A A1 B A2 X t0}} {nor2 {A t0 B B1 Y Y}}}
  o21ai  {{or2 {A A1 B A2 X t0}} {nand2 {A t0 B B1 Y Y}}}
  a22oi  {{nand2 {A A1 B A2 Y t0}} {nand2 {A B1 B B2 Y t1}} {and2 {A t0 B t1 X Y}}}
  mux2   {{inv {A S Y t0}} {nand2 {A A1 B S Y t1}} {nand2 {A A0 B t0 Y t2}} {nand2 {A t1 B t2 Y X}}}
  xor2   {{nand2 {A A B B Y t0}} {nand2 {A A B t0 Y t1}} {nand2 {A B B t0 Y t2}} {nand2 {A t1 B t2 Y X}}}
  and2   {{nand2 {A A B B Y t0}} {inv {A t0 Y X}}}
  or2    {{nor2 {A A B B Y t0}} {inv {A t0 Y X}}}
  nand2  {{and2 {A A B B X t0}} {inv {A t0 Y Y}}}
  nor2   {{or2 {A A B B X t0}} {inv {A t0 Y Y}}}
  inv    {{nand2 {A A B A Y Y}}}
  buf    {{inv {A A Y t0}} {inv {A t0 Y X}}}
}
set decomposition_depth 2

# Bounds of the repair and antenna steps, which a case in tests/cases may tighten: a changed endpoint
# with less hold slack than eco_spare_hold_margin (ns) takes a spare delay cell, and a rerouted net whose
# worst antenna ratio lies above (1 - eco_antenna_margin) of the rule's takes a spare diode. A free diode
# counts within eco_antenna_reach (um) of the gate.
set eco_spare_hold_margin 0.0
set eco_antenna_margin    0.0
set eco_antenna_reach     100
set eco_antenna_rounds    2
# Endpoints searched for misses: more than the design has, so that misses on changed nets are not hidden
# behind worse paths elsewhere when a bound is tightened
set eco_path_count        100000

# Read the change, with each cell's function and depth of decomposition
source $::env(ECO_CHANGE)
if {[info exists ::env(ECO_OVERRIDE)]} {
  puts "eco: settings or layout changed by $::env(ECO_OVERRIDE)"
  source $::env(ECO_OVERRIDE)
}
set cells {}
foreach cell $eco_cells {
  lassign $cell name master sequential pins
  lappend cells [list $name [cell_function $master] $sequential $pins 0]
}
puts "eco: [llength $cells] cells and [llength $eco_rewires] endpoints in [file tail $::env(ECO_CHANGE)]"

# List the free spares by function
set free [dict create]
set spare_total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match $spare_prefix* [$inst getName]] || [string match sg13g2_tie* $master]} {
    continue
  }
  incr spare_total
  if {[spare_free $inst]} {
    dict lappend free [cell_function $master] $inst
  }
}
puts "eco: [tcl::mathop::+ {*}[lmap {function insts} $free {llength $insts}]] of $spare_total spares free"

# Registers of each room, for the reach of the cells placed near them
set room_registers [dict create]
foreach {room pattern reach offsets} $spare_rooms {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm D] ne "NULL"} {
      dict lappend room_registers $room [inst_center $inst]
    }
  }
}

# The reach of a cell: that of a room whose nearest register lies within the room's reach of the cell's place
# and whose timing the cell takes part in, the smallest if several do, else the core's. A cell takes part in a
# room's timing when a register of the change's fan-out from it, or a register that it reads directly,
# belongs to the room; a room's reach is set by the slack of its own registers (doc/plan.rst, Reach).
proc reach_at {place served} {
  set best [expr {$::eco_spare_reach_core * $::dbu}]
  set room core
  foreach {name pattern reach offsets} $::spare_rooms {
    if {[lsearch -glob $served $pattern] < 0} {
      continue
    }
    set nearest inf
    foreach register [dict get $::room_registers $name] {
      set nearest [expr {min($nearest, [distance $register $place])}]
    }
    if {$nearest <= $reach * $::dbu && $reach * $::dbu <= $best} {
      set best [expr {$reach * $::dbu}]
      set room $name
    }
  }
  return [list $best $room]
}

# Every net that carries the same signal as a net: its root and the nets behind buffers from there
set copies_of [dict create]
proc net_copies {net} {
  set root $net
  while {[set driver [output_term $root]] ne "NULL" && [regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
    set root [[[$driver getInst] findITerm A] getNet]
  }
  if {[dict exists $::copies_of [$root getName]]} {
    return [dict get $::copies_of [$root getName]]
  }
  set copies {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend copies $current
    foreach term [$current getITerms] {
      set inst [$term getInst]
      if {![$term isOutputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  dict set ::copies_of [$root getName] $copies
  return $copies
}

# The net that a net copies through buffers and inverters, and whether it is inverted
# Repair buffers the reset tree with inverter pairs as well as buffers.
proc signal_root {net} {
  set inverted 0
  while {[set driver [output_term $net]] ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list [$net getName] $inverted]
}

# Of the copies of a net with fewer loads than the limit, the one with a pin nearest to a place, and that pin
# A port's own net is left out where its buffer gives a copy, so that the port keeps its one load.
proc nearest_copy {net place limit} {
  set best "NULL"
  set best_place {}
  set best_distance inf
  set copies [net_copies $net]
  foreach copy $copies {
    if {($limit > 0 && [input_count $copy] >= $limit) || ([llength [$copy getBTerms]] > 0 && [llength $copies] > 1)} {
      continue
    }
    foreach term [$copy getITerms] {
      set point [inst_center [$term getInst]]
      if {[distance $point $place] < $best_distance} {
        set best $copy
        set best_place $point
        set best_distance [distance $point $place]
      }
    }
  }
  return [list $best $best_place]
}

# The base's net of a reference to an existing net or a port
proc base_net {ref} {
  if {[lindex $ref 0] eq "port"} {
    return [resolve_reference $ref {0 0}]
  }
  set term [find_term [lindex $ref 2]]
  if {$term ne "NULL" && [$term getNet] ne "NULL"} {
    return [$term getNet]
  }
  return [[ord::get_db_block] findNet [lindex $ref 1]]
}

# Places of what a reference connects to: the pin of the net's copies nearest to the cell's place so far, or
# the driver while the cell has no place
proc reference_places {ref near} {
  if {[lindex $ref 0] ni {net port}} {
    return {}
  }
  set net [base_net $ref]
  if {$net eq "NULL"} {
    return {}
  }
  if {$near ne ""} {
    return [list [lindex [nearest_copy $net $near 0] 1]]
  }
  if {[output_term $net] ne "NULL"} {
    return [list [inst_center [[output_term $net] getInst]]]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [list [$box xCenter] [$box yCenter]]]
}

# The cells that read each new net, and the existing places that the endpoints give it
# The registers whose timing each cell of the change takes part in: the new flops and rewired pins in its
# fan-out through the change, the cell itself if it is a flop, and the registers that it reads directly
proc served_registers {cells rewires} {
  set readers [dict create]
  set outputs [dict create]
  set flops [dict create]
  foreach cell $cells {
    lassign $cell name function sequential pins
    dict set flops $name $sequential
    dict set outputs $name {}
    foreach {pin ref} $pins {
      if {[lindex $ref 0] ne "new"} {
        continue
      }
      if {$pin in {X Y Q}} {
        dict lappend outputs $name [lindex $ref 1]
      } else {
        dict lappend readers [lindex $ref 1] $name
      }
    }
  }
  set owners [dict create]
  foreach rewire $rewires {
    lassign $rewire owner pin ref
    if {[lindex $ref 0] eq "new"} {
      dict lappend owners [lindex $ref 1] $owner
    }
  }
  set result [dict create]
  foreach cell $cells {
    lassign $cell name function sequential pins
    set ends [expr {$sequential ? [list $name] : {}}]
    foreach {pin ref} $pins {
      if {[lindex $ref 0] eq "net" && $pin ni {X Y Q}} {
        set driver [lindex [split [lindex $ref 2] /] 0]
        set inst [[ord::get_db_block] findInst $driver]
        if {$inst ne "NULL" && [$inst findITerm D] ne "NULL"} {
          lappend ends $driver
        }
      }
    }
    set seen [dict create]
    set work [dict get $outputs $name]
    while {[llength $work] > 0} {
      set net [lindex $work end]
      set work [lrange $work 0 end-1]
      if {[dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      if {[dict exists $owners $net]} {
        lappend ends {*}[dict get $owners $net]
      }
      if {[dict exists $readers $net]} {
        foreach reader [dict get $readers $net] {
          if {[dict get $flops $reader]} {
            lappend ends $reader
          } else {
            lappend work {*}[dict get $outputs $reader]
          }
        }
      }
    }
    dict set result $name [lsort -unique $ends]
  }
  return $result
}

proc new_net_loads {cells rewires} {
  set readers [dict create]
  foreach cell $cells {
    lassign $cell name function sequential pins
    foreach {pin ref} $pins {
      if {[lindex $ref 0] eq "new" && $pin ni {X Y Q}} {
        dict lappend readers [lindex $ref 1] [list cell $name]
      }
    }
  }
  foreach rewire $rewires {
    lassign $rewire owner pin ref
    if {[lindex $ref 0] ne "new"} {
      continue
    }
    if {$owner eq "port"} {
      set driver [output_term [[[ord::get_db_block] findBTerm $pin] getNet]]
      dict lappend readers [lindex $ref 1] [list place [inst_center [$driver getInst]]]
    } else {
      dict lappend readers [lindex $ref 1] [list place [inst_center [[ord::get_db_block] findInst $owner]]]
    }
  }
  return $readers
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

# The points that a cell connects to, with its new neighbours at their places so far
# A flop's clock and reset are left out, since the spare's clock is wired and its reset takes the nearest
# copy of the reset net wherever the spare lies.
proc connection_points {cell readers drivers places} {
  lassign $cell name function sequential pins
  set near [expr {[dict exists $places $name] ? [dict get $places $name] : ""}]
  set points {}
  foreach {pin ref} $pins {
    if {$sequential && $pin in {CLK RESET_B}} {
      continue
    }
    if {[lindex $ref 0] eq "new"} {
      if {$pin in {X Y Q}} {
        set others [expr {[dict exists $readers [lindex $ref 1]] ? [dict get $readers [lindex $ref 1]] : {}}]
      } else {
        set others [expr {[dict exists $drivers [lindex $ref 1]] ? [list [list cell [dict get $drivers [lindex $ref 1]]]] : {}}]
      }
      foreach other $others {
        lassign $other kind value
        if {$kind eq "place"} {
          lappend points $value
        } elseif {[dict exists $places $value]} {
          lappend points [dict get $places $value]
        }
      }
    } else {
      lappend points {*}[reference_places $ref $near]
    }
  }
  if {[llength $points] == 0 && $near ne ""} {
    lappend points $near
  }
  return $points
}

# Assign cells to spares at the least total distance to what they connect to, by the Hungarian method
# Each row is a cell and each column a spare. A cost at the bound marks a spare out of reach, and a row that
# only such a column takes stays unassigned.
proc assign {costs rows columns bound} {
  set width [expr {max($rows, $columns)}]
  set u [lrepeat [expr {$rows + 1}] 0.0]
  set v [lrepeat [expr {$width + 1}] 0.0]
  set p [lrepeat [expr {$width + 1}] 0]
  set way [lrepeat [expr {$width + 1}] 0]
  for {set i 1} {$i <= $rows} {incr i} {
    lset p 0 $i
    set j0 0
    set minv [lrepeat [expr {$width + 1}] inf]
    set used [lrepeat [expr {$width + 1}] 0]
    while 1 {
      lset used $j0 1
      set i0 [lindex $p $j0]
      set delta inf
      set j1 0
      for {set j 1} {$j <= $width} {incr j} {
        if {[lindex $used $j]} {
          continue
        }
        set cost [expr {$j <= $columns ? [lindex $costs [expr {$i0 - 1}] [expr {$j - 1}]] : $bound}]
        set current [expr {$cost - [lindex $u $i0] - [lindex $v $j]}]
        if {$current < [lindex $minv $j]} {
          lset minv $j $current
          lset way $j $j0
        }
        if {[lindex $minv $j] < $delta} {
          set delta [lindex $minv $j]
          set j1 $j
        }
      }
      for {set j 0} {$j <= $width} {incr j} {
        if {[lindex $used $j]} {
          lset u [lindex $p $j] [expr {[lindex $u [lindex $p $j]] + $delta}]
          lset v $j [expr {[lindex $v $j] - $delta}]
        } else {
          lset minv $j [expr {[lindex $minv $j] - $delta}]
        }
      }
      set j0 $j1
      if {[lindex $p $j0] == 0} {
        break
      }
    }
    while {$j0 != 0} {
      set j1 [lindex $way $j0]
      lset p $j0 [lindex $p $j1]
      set j0 $j1
    }
  }
  set result [lrepeat $rows -1]
  for {set j 1} {$j <= $columns} {incr j} {
    set i [lindex $p $j]
    if {$i > 0 && [lindex $costs [expr {$i - 1}] [expr {$j - 1}]] < $bound} {
      lset result [expr {$i - 1}] [expr {$j - 1}]
    }
  }
  return $result
}

# Map every cell onto a free spare of its function, as a whole per function, in rounds that move each
# cell's place to its spare's until the assignment holds
proc map_cells {cells rewires} {
  set bound 1e15
  set drivers [dict create]
  foreach cell $cells {
    lassign $cell name function sequential pins
    foreach {pin ref} $pins {
      if {[lindex $ref 0] eq "new" && $pin in {X Y Q}} {
        dict set drivers [lindex $ref 1] $name
      }
    }
  }
  set readers [new_net_loads $cells $rewires]
  set served [served_registers $cells $rewires]

  # Ideal places first: the median of what each cell connects to
  set places [dict create]
  for {set round 0} {$round < 8} {incr round} {
    foreach cell $cells {
      set points [connection_points $cell $readers $drivers $places]
      if {[llength $points] > 0} {
        dict set places [lindex $cell 0] [list [median [lmap point $points {lindex $point 0}]] \
          [median [lmap point $points {lindex $point 1}]]]
      }
    }
  }

  set mapping [dict create]
  for {set round 0} {$round < 4} {incr round} {
    set ideal [dict create]
    set reach [dict create]
    set points_of [dict create]
    foreach cell $cells {
      set name [lindex $cell 0]
      set points [connection_points $cell $readers $drivers $places]
      if {[llength $points] == 0} {
        error "eco: $name connects to nothing placed"
      }
      dict set points_of $name $points
      dict set ideal $name [list [median [lmap point $points {lindex $point 0}]] [median [lmap point $points {lindex $point 1}]]]
      dict set reach $name [reach_at [dict get $ideal $name] [dict get $served $name]]
    }
    set previous $mapping
    set mapping [dict create]
    foreach function [lsort -unique [lmap cell $cells {lindex $cell 1}]] {
      set rows [lmap cell $cells {expr {[lindex $cell 1] eq $function ? [lindex $cell 0] : [continue]}}]
      set spares [expr {[dict exists $::free $function] ? [dict get $::free $function] : {}}]
      set costs {}
      foreach name $rows {
        set line {}
        set limit [lindex [dict get $reach $name] 0]
        foreach spare $spares {
          set place [inst_center $spare]
          if {[distance $place [dict get $ideal $name]] > $limit} {
            lappend line $bound
            continue
          }
          set cost 0
          foreach point [dict get $points_of $name] {
            set cost [expr {$cost + [distance $place $point]}]
          }
          lappend line [expr {double($cost)}]
        }
        lappend costs $line
      }
      set result [assign $costs [llength $rows] [llength $spares] $bound]
      foreach name $rows column $result {
        if {$column >= 0} {
          dict set mapping $name [lindex $spares $column]
          dict set places $name [inst_center [lindex $spares $column]]
        }
      }
    }
    if {$mapping eq $previous} {
      break
    }
  }
  return [list $mapping $ideal $reach]
}

# Replace a cell by the parts of its function's decomposition
proc decompose {cell} {
  lassign $cell name function sequential pins depth
  set parts {}
  set index 0
  foreach part [dict get $::decomposition $function] {
    lassign $part kind sources
    set part_pins {}
    foreach {pin source} $sources {
      if {[string match t? $source]} {
        set ref [list new ${name}_part_$source]
      } else {
        set ref [dict get $pins $source]
      }
      lappend part_pins $pin $ref
    }
    lappend parts [list ${name}_part_$index $kind 0 $part_pins [expr {$depth + 1}]]
    incr index
  }
  return $parts
}

# Map, building a cell that finds no spare from its decomposition, and stop with a report on every cell
# for which that fails too
set stuck {}
while 1 {
  lassign [map_cells $cells $eco_rewires] mapping ideal reach
  set unmapped [lmap cell $cells {expr {[dict exists $mapping [lindex $cell 0]] ? [continue] : $cell}}]
  if {[llength $unmapped] == 0} {
    break
  }
  set next [lmap cell $cells {expr {[dict exists $mapping [lindex $cell 0]] ? $cell : [continue]}}]
  foreach cell $unmapped {
    lassign $cell name function sequential pins depth
    if {!$sequential && [dict exists $decomposition $function] && $depth < $decomposition_depth} {
      set parts [decompose $cell]
      puts "eco: no free $function within reach of $name, built of [join [lmap part $parts {lindex $part 1}] {, }]"
      lappend next {*}$parts
      continue
    }
    lassign [dict get $reach $name] limit room
    set place [dict get $ideal $name]
    set nearest "no free $function at all"
    set best inf
    foreach spare [expr {[dict exists $free $function] ? [dict get $free $function] : {}}] {
      set d [distance [inst_center $spare] $place]
      if {$d < $best} {
        set best $d
        set nearest [format "nearest free %s %.0f um away at %s %s um" [$spare getName] [expr {$d / double($dbu)}] \
          {*}[lmap value [inst_center $spare] {um $value}]]
      }
    }
    lappend stuck "$name ($function) at [um [lindex $place 0]] [um [lindex $place 1]] um in the $room reach of [um $limit] um: $nearest"
  }
  set cells $next
}
foreach line $stuck {
  puts "eco: FAIL $line"
}
if {[llength $stuck] > 0} {
  error "eco: [llength $stuck] cells of the change find no spare within reach"
}

# Report the mapping
foreach cell $cells {
  lassign $cell name function sequential pins
  set spare [dict get $mapping $name]
  lassign [dict get $reach $name] limit room
  puts [format "eco: %-32s %-8s on %-40s %5.0f um from its place (%s, reach %.0f um)" $name $function \
    [$spare getName] [expr {[distance [inst_center $spare] [dict get $ideal $name]] / double($dbu)}] $room \
    [expr {$limit / double($dbu)}]]
}

# The nearest spare tie net of a value with a free load, for a constant of the change
proc spare_tie_net {value place} {
  set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set best "NULL"
  set best_distance inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![string match $::spare_prefix* [$inst getName]]} {
      continue
    }
    set net [[lindex [$inst getITerms] [lsearch -exact [lmap term [$inst getITerms] {$term isOutputSignal}] 1]] getNet]
    set d [distance [inst_center $inst] $place]
    if {$net ne "NULL" && [input_count $net] < $::spare_tie_fanout && $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq "NULL"} {
    error "eco: no spare tie net of $value with a free load"
  }
  return $best
}

# The database net of a reference, at a spare's place: a spare flop's output net stands for its new net, and
# an existing signal is taken from its copy nearest the spare
set lifted_nets {}
proc metal_net {ref place} {
  set block [ord::get_db_block]
  switch [lindex $ref 0] {
    new {
      if {[dict exists $::aliases [lindex $ref 1]]} {
        return [dict get $::aliases [lindex $ref 1]]
      }
      set net [$block findNet [lindex $ref 1]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $ref 1]]
      }
      return $net
    }
    const {
      set net [spare_tie_net [lindex $ref 1] $place]
      lift_net $net
      return $net
    }
  }
  set net [lindex [nearest_copy [base_net $ref] $place $::eco_leaf_fanout_max] 0]
  if {$net eq "NULL"} {
    error "eco: every copy of [lindex $ref 1] has $::eco_leaf_fanout_max loads"
  }
  return $net
}

# Lift dont_touch from a spare's net until the wiring is done, since the database connects no pin to it
proc lift_net {net} {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::lifted_nets $net
  }
}

# Take each spare: cut its inputs from their tie nets and wire its pins as the change's cell
set aliases [dict create]
foreach cell $cells {
  lassign $cell name function sequential pins
  set spare [dict get $mapping $name]
  if {$sequential} {
    dict set aliases [lindex [dict get $pins Q] 1] [[$spare findITerm Q] getNet]
  }
}
set lifted_cells {}
set resets_kept 0
foreach cell $cells {
  lassign $cell name function sequential pins
  set spare [dict get $mapping $name]
  if {[$spare isDoNotTouch]} {
    $spare setDoNotTouch 0
    lappend lifted_cells $spare
  }
  set place [inst_center $spare]
  foreach {pin ref} $pins {
    set term [$spare findITerm $pin]
    if {$term eq "NULL"} {
      error "eco: [$spare getName] has no pin $pin for $name"
    }
    if {$sequential && $pin eq "CLK"} {
      set root [clock_root [$term getNet]]
      if {[lindex $ref 0] ni {port net} || $root ne [clock_root [resolve_reference $ref $place]]} {
        error "eco: [$spare getName] is clocked from $root, and $name from [lindex $ref 1]"
      }
      continue
    }
    if {$sequential && $pin eq "Q"} {
      continue
    }

    # Leave a spare flop's reset where the base put it, on a copy of the reset that the change names
    if {$sequential && $pin eq "RESET_B" && [$term getNet] ne "NULL" && [lindex $ref 0] in {port net}
        && [signal_root [$term getNet]] eq [signal_root [base_net $ref]]} {
      incr resets_kept
      continue
    }
    set net [metal_net $ref $place]
    set old [$term getNet]
    if {$old ne "NULL"} {
      lift_net $old
      $term disconnect
    }
    $term connect $net
  }
}

# Connect the changed endpoints to their new cones
set old_nets {}
foreach rewire $eco_rewires {
  lassign $rewire owner pin ref
  if {$owner eq "port"} {
    set driver [output_term [[$block findBTerm $pin] getNet]]
    set term [[$driver getInst] findITerm A]
  } else {
    set term [[$block findInst $owner] findITerm $pin]
  }
  lappend old_nets [$term getNet]
  set net [metal_net $ref [inst_center [$term getInst]]]
  $term disconnect
  $term connect $net
}
puts "eco: [llength $cells] spares taken, [llength $eco_rewires] endpoints connected again"
puts "eco: $resets_kept spare flops kept the reset of the base"

# Put dont_touch back on the taken spares and the tie nets
foreach inst $lifted_cells {
  $inst setDoNotTouch 1
}
foreach net [lsort -unique $lifted_nets] {
  $net setDoNotTouch 1
}
puts "eco: dont_touch lifted and set again on [llength $lifted_cells] spares and [llength [lsort -unique $lifted_nets]] tie nets"

# Count the old nets that lost their last load. Their drivers stay, since no cell may go.
set dead 0
foreach net [lsort -unique $old_nets] {
  if {[input_count $net] == 0 && [llength [$net getBTerms]] == 0} {
    incr dead
  }
}
puts "eco: $dead old nets left without a load, their drivers kept"

# Take the mapped spares off the free lists
dict for {name spare} $mapping {
  set function [cell_function [[$spare getMaster] getName]]
  dict set free $function [lsearch -all -inline -not -exact [dict get $free $function] $spare]
}

# Half the perimeter of the box around a net's pins, a first guess at its wire
proc net_span {net} {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [inst_center [$term getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Drive some loads of a net through a free spare of a function on the way to them, from the driver or from
# the place given
# A spare is on the way where the detour through it is at most a quarter of the direct distance, or 50 um,
# and of those the one nearest the start is taken, so that the spare carries the long wire.
set repair_count 0
set spare_roles [dict create]
proc spare_between {net loads function {from ""}} {
  set xs [lmap term $loads {lindex [inst_center [$term getInst]] 0}]
  set ys [lmap term $loads {lindex [inst_center [$term getInst]] 1}]
  set centre [list [median $xs] [median $ys]]
  set driver [output_term $net]
  if {$from eq ""} {
    set from [expr {$driver eq "NULL" ? $centre : [inst_center [$driver getInst]]}]
  }
  set direct [distance $from $centre]
  set allowed [expr {max(50 * $::dbu, $direct / 4.0)}]
  set best ""
  set best_distance inf
  foreach spare [expr {[dict exists $::free $function] ? [dict get $::free $function] : {}}] {
    set place [inst_center $spare]
    set detour [expr {[distance $from $place] + [distance $place $centre] - $direct}]
    if {$detour <= $allowed && [distance $from $place] < $best_distance} {
      set best $spare
      set best_distance [distance $from $place]
    }
  }
  if {$best eq ""} {
    puts "eco: no free $function on the way to the loads of [$net getName] at [um [lindex $centre 0]] [um [lindex $centre 1]] um"
    return ""
  }
  dict set ::free $function [lsearch -all -inline -not -exact [dict get $::free $function] $best]
  $best setDoNotTouch 0
  set input [$best findITerm A]
  set tie [$input getNet]
  $tie setDoNotTouch 0
  $input disconnect
  $tie setDoNotTouch 1
  $input connect $net
  set output [odb::dbNet_create [ord::get_db_block] ${::eco_tag}_repair_net_[incr ::repair_count]]
  foreach term $loads {
    set kept [[$term getInst] isDoNotTouch]
    [$term getInst] setDoNotTouch 0
    $term disconnect
    $term connect $output
    [$term getInst] setDoNotTouch $kept
  }
  [$best findITerm X] connect $output
  $best setDoNotTouch 1
  dict set ::spare_roles [$best getName] "([expr {$function eq "buf" ? "buffer" : "delay cell"}] of [$net getName])"
  puts [format "eco: %s takes %d loads of %s, %.0f um from the start and %.0f um from the loads" [$best getName] \
    [llength $loads] [$net getName] [expr {$best_distance / double($::dbu)}] \
    [expr {[distance [inst_center $best] $centre] / double($::dbu)}]]
  return $best
}

# Give the loads that the change added a spare buf_2 where they lie far from the pins that the net had
# before, on a net that now spans more than the wire limit. A load of a new net counts from its driver.
proc buffer_long_nets {before} {
  set buffered 0
  set limit [expr {$::eco_spare_wire_max * $::dbu}]
  set block [ord::get_db_block]
  dict for {name terms} [net_signatures] {
    set old {}
    if {[dict exists $before $name]} {
      if {[dict get $before $name] eq $terms} {
        continue
      }
      set old [lmap term [dict get $before $name] {lrange $term 0 2}]
    }
    set net [$block findNet $name]
    set driver [output_term $net]
    if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch] || $driver eq "NULL" || [net_span $net] <= $limit} {
      continue
    }
    set anchors {}
    set added {}
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {[list [$inst getName] [[$inst getMaster] getName] [[$term getMTerm] getName]] in $old || $old eq "" && [$term isOutputSignal]} {
        lappend anchors [inst_center $inst]
      } elseif {![$term isOutputSignal]} {
        lappend added $term
      }
    }
    set far {}
    set starts {}
    foreach term $added {
      set place [inst_center [$term getInst]]
      set nearest [lindex [lsort -command [list apply {{place a b} {expr {[distance $a $place] - [distance $b $place]}}} $place] $anchors] 0]
      if {[distance $nearest $place] > $limit / 2} {
        lappend far $term
        lappend starts $nearest
      }
    }
    if {[llength $far] == 0} {
      continue
    }
    set from [list [median [lmap point $starts {lindex $point 0}]] [median [lmap point $starts {lindex $point 1}]]]
    if {[spare_between $net $far buf $from] ne ""} {
      incr buffered
    }
  }
  return $buffered
}
puts "eco: [buffer_long_nets $nets_before] changed nets over $eco_spare_wire_max um buffered by spare buf_2"

# Stop unless every cell, fill included, keeps its master, place and orientation
proc check_cells_kept {before} {
  set after [cell_places]
  set changed 0
  dict for {name place} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $place} {
      puts "eco: FAIL $name changed, removed or moved"
      incr changed
    }
  }
  dict for {name place} $after {
    if {![dict exists $before $name]} {
      puts "eco: FAIL $name added"
      incr changed
    }
  }
  if {$changed > 0} {
    error "eco: $changed cells differ from the start"
  }
  puts "eco: all [dict size $after] cells kept, fill included: 0 added, 0 removed, 0 moved, 0 resized"
}
check_cells_kept $places_before

# Route the changed nets again
puts "eco: [unroute_changed_nets $nets_before] nets to route again"
global_route -end_incremental
route_detailed eco_route
save_stage final
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_stage eco_route

# Pins of a limit check's violators
proc limit_violators {kinds} {
  sta::redirect_string_begin
  report_check_types {*}$kinds -violators
  set text [sta::redirect_string_end]
  return [lmap line [split $text \n] {expr {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin] ? $pin : [continue]}}]
}

# The database nets of a path's pins
proc path_nets {path} {
  set nets {}
  foreach point [get_property $path points] {
    set term [sta::sta_to_db_pin [get_property $point pin]]
    if {$term ne "NULL" && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  return [lsort -unique $nets]
}

# Repair the misses that the change caused with free spares alone, in a few rounds: a spare buf_2 where a
# changed net breaks a limit or slows a path below the setup margin, and a spare delay cell in front of an
# endpoint that misses hold. Misses that the change did not touch are left, as the start has them.
# The misses on changed nets: a changed net over a slew, capacitance or fanout limit, a path through changed
# nets below the setup margin, and an endpoint behind changed nets below the hold margin
proc changed_misses {before} {
  set changed [dict create]
  dict for {name terms} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
      dict set changed $name 1
    }
  }
  set fixes [dict create]
  foreach pin [lsort -unique [limit_violators {-max_slew -max_capacitance -max_fanout}]] {
    set term [sta::sta_to_db_pin [get_pins $pin]]
    if {$term ne "NULL" && [$term getNet] ne "NULL" && [dict exists $changed [[$term getNet] getName]]} {
      dict set fixes "limit [$term getNet]" 0
    }
  }
  foreach path [find_timing_paths -path_delay max -slack_max $::eco_setup_margin -group_path_count $::eco_path_count -endpoint_path_count 1] {
    set nets [lmap net [path_nets $path] {expr {[dict exists $changed [$net getName]] ? $net : [continue]}}]
    if {[llength $nets] > 0} {
      set longest [lindex [lsort -decreasing -command {apply {{a b} {expr {[net_span $a] - [net_span $b]}}}} $nets] 0]
      dict set fixes "setup $longest" [get_property $path slack]
    }
  }
  foreach path [find_timing_paths -path_delay min -slack_max $::eco_spare_hold_margin -group_path_count $::eco_path_count -endpoint_path_count 1] {
    set term [sta::sta_to_db_pin [get_property $path endpoint]]
    set nets [lmap net [path_nets $path] {expr {[dict exists $changed [$net getName]] ? $net : [continue]}}]
    if {$term ne "NULL" && [llength $nets] > 0} {
      dict set fixes "hold $term" [get_property $path slack]
    }
  }
  return $fixes
}

set repair_rounds 3
for {set round 1} {$round <= $repair_rounds} {incr round} {
  set fixes [changed_misses $nets_before]
  dict for {fix slack} $fixes {
    lassign $fix kind object
    if {$kind eq "hold"} {
      set label "[[$object getInst] getName]/[[$object getMTerm] getName]"
    } else {
      set label [$object getName]
    }
    puts [format "eco: round %d, %s miss at %s, slack %.3f ns" $round $kind $label $slack]
  }
  puts "eco: round $round, [dict size $fixes] misses on changed nets"
  if {[dict size $fixes] == 0} {
    break
  }
  if {$round == $repair_rounds} {
    error "eco: [dict size $fixes] misses left after [expr {$round - 1}] rounds of spare repair"
  }

  # Take the spares, and route what they change
  set nets_round [net_signatures]
  global_route -start_incremental
  set taken 0
  dict for {fix slack} $fixes {
    lassign $fix kind object
    if {$kind eq "hold"} {
      set spare [spare_between [$object getNet] [list $object] dlygate4sd3]
    } elseif {[output_term $object] ne "NULL"} {
      set place [inst_center [[output_term $object] getInst]]
      set loads {}
      set far {}
      foreach term [$object getITerms] {
        if {[$term isOutputSignal]} {
          continue
        }
        lappend loads $term
        if {[distance [inst_center [$term getInst]] $place] > $eco_spare_wire_max * $dbu / 2} {
          lappend far $term
        }
      }
      set spare [spare_between $object [expr {[llength $far] > 0 ? $far : $loads}] buf]
    } else {
      set spare ""
    }
    if {$spare ne ""} {
      incr taken
    }
  }
  if {$taken == 0} {
    error "eco: no spare serves the [dict size $fixes] misses on changed nets"
  }
  check_cells_kept $places_before
  puts "eco: [unroute_changed_nets $nets_round] nets to route again"
  global_route -end_incremental
  route_detailed eco_repair_$round
  save_stage final
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  report_corners eco_repair_$round
}

# Check antennas on every net that the change routed again. Where a net violates, tie the nearest free spare
# diode within reach of its worst gate to it, by wires and vias alone, route the net and the diode's old tie
# net again, and check again. A violation left stops the script, which never inserts a diode.
# The worst ratio of each pin is read from the verbose report, and at a margin of 0 the nets read as
# violating must be the ones that the check itself counts, or the script stops as unable to read it.
proc antenna_worst {net report} {
  set count [check_antennas -net [$net getName] -verbose -report_file $report]
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set worst 0.0
  set worst_pin ""
  set pin ""
  set ratio ""
  set seen 0
  foreach line $lines {
    if {[regexp {^\s*Pin:\s+(\S+)\s+\(} $line -> name]} {
      set pin $name
      incr seen
    } elseif {[regexp {^\s*(Partial|Cumulative) (side )?area ratio:\s+([0-9.eE+-]+)\s*$} $line -> kind side value]} {
      set ratio $value
    } elseif {[regexp {^\s*Required ratio:\s+([0-9.eE+-]+)} $line -> required]} {
      if {$ratio eq "" || $pin eq ""} {
        error "eco: antenna report of [$net getName]: a required ratio without its ratio: $line"
      }
      if {$required > 0 && $ratio / $required > $worst} {
        set worst [expr {$ratio / $required}]
        set worst_pin $pin
      }
      set ratio ""
    } elseif {[regexp {ratio} $line]} {
      error "eco: antenna report of [$net getName]: a line that the script does not read: $line"
    }
  }
  if {($count > 0) != ($worst > 1.0)} {
    error "eco: antenna report of [$net getName]: the check counts $count violations and the worst ratio read is [format %.3f $worst] of the rule's"
  }
  return [list $worst $worst_pin $count $seen]
}

# The free spare diode nearest to a place, within the reach, taken off the free list
proc take_spare_diode {place} {
  set best ""
  set best_distance inf
  foreach spare [expr {[dict exists $::free sg13g2_antennanp] ? [dict get $::free sg13g2_antennanp] : {}}] {
    set d [distance [inst_center $spare] $place]
    if {$d <= $::eco_antenna_reach * $::dbu && $d < $best_distance} {
      set best $spare
      set best_distance $d
    }
  }
  if {$best ne ""} {
    dict set ::free sg13g2_antennanp [lsearch -all -inline -not -exact [dict get $::free sg13g2_antennanp] $best]
  }
  return $best
}

set antenna_report $out_dir/eco_antenna_net.rpt
set antenna_nets [dict create]
dict for {name terms} [net_signatures] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $terms} {
    set net [$block findNet $name]
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set antenna_nets $name $net
    }
  }
}
set diodes_tied 0
for {set round 1} {1} {incr round} {
  set violating {}
  set checked 0
  dict for {name net} $antenna_nets {
    lassign [antenna_worst $net $antenna_report] worst pin count seen
    incr checked
    if {$worst > 1.0 - $eco_antenna_margin} {
      lappend violating [list $net $worst $pin $count]
      puts [format "eco: antenna round %d, %s at %.3f of the rule's ratio at %s (%d violations counted by the check)" \
        $round $name $worst $pin $count]
    }
  }
  puts [format "eco: antenna round %d, %d of %d rerouted nets above %.2f of the rule's ratio" $round \
    [llength $violating] $checked [expr {1.0 - $eco_antenna_margin}]]
  if {[llength $violating] == 0} {
    break
  }
  if {$round > $eco_antenna_rounds} {
    error "eco: [llength $violating] nets violate the antenna rule after [expr {$round - 1}] rounds of spare diodes"
  }
  set nets_round [net_signatures]
  global_route -start_incremental
  foreach entry $violating {
    lassign $entry net worst pin count
    set gate [$block findInst [file dirname $pin]]
    if {$gate eq "NULL"} {
      error "eco: antenna: no cell of pin $pin on [$net getName]"
    }
    set diode [take_spare_diode [inst_center $gate]]
    if {$diode eq ""} {
      error "eco: no free spare diode within $eco_antenna_reach um of $pin on [$net getName]"
    }
    set input [$diode findITerm A]
    set tie [$input getNet]
    set kept_net [$net isDoNotTouch]
    $diode setDoNotTouch 0
    $tie setDoNotTouch 0
    $net setDoNotTouch 0
    $input disconnect
    $input connect $net
    $tie setDoNotTouch 1
    $net setDoNotTouch $kept_net
    $diode setDoNotTouch 1
    dict set spare_roles [$diode getName] "(diode of [$net getName])"
    dict set antenna_nets [$tie getName] $tie
    incr diodes_tied
    puts [format "eco: %s tied to %s, %.0f um from %s" [$diode getName] [$net getName] \
      [expr {[distance [inst_center $diode] [inst_center $gate]] / double($dbu)}] $pin]
  }
  check_cells_kept $places_before
  puts "eco: [unroute_changed_nets $nets_round] nets to route again"
  global_route -end_incremental
  route_detailed eco_antenna_$round
  save_stage final
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  report_corners eco_antenna_$round
}
puts "eco: $diodes_tied spare diodes tied to rerouted nets"

# The diodes' load must not open a miss that the repair rounds closed
if {$diodes_tied > 0} {
  set fixes [changed_misses $nets_before]
  dict for {fix slack} $fixes {
    puts "eco: FAIL $fix after the antenna step, slack [format %.3f $slack] ns"
  }
  if {[dict size $fixes] > 0} {
    error "eco: [dict size $fixes] misses on changed nets after the spare diodes"
  }
  puts "eco: no miss on changed nets after the spare diodes"
}

# Report the result, with the slack at each endpoint that the change reaches
report_stage final
set endpoints [lmap rewire $eco_rewires {expr {[lindex $rewire 0] eq "port" ? [continue] : "[lindex $rewire 0]/[lindex $rewire 1]"}}]
foreach cell $cells {
  if {[lindex $cell 2]} {
    lappend endpoints "[[dict get $mapping [lindex $cell 0]] getName]/D"
  }
}
foreach endpoint $endpoints {
  set pin [get_pins [string map {[ \\[ ] \\]} $endpoint]]
  set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]
  set hold  [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner fast] 0] slack]
  puts [format "eco: endpoint %-40s setup %.3f ns (slow), hold %.3f ns (fast)" $endpoint $setup $hold]
}
write_verilog -remove_cells $fill_cells $out_dir/final.v
write_scan_chains
foreach list {eco_removed.txt eco_moved.txt} {
  close [open $out_dir/$list w]
}

# Count the spares used and left in each place and cluster
set usage   [dict create]
set used_in [dict create]
set listing [open $out_dir/eco_spares.txt w]
puts $listing [format "%-24s %-12s %5s %5s" cluster function used free]
set names [dict create]
dict for {name spare} $mapping {
  dict set names [$spare getName] $name
}
set taken [open $out_dir/eco_spares_taken.txt w]
set rows [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match $spare_prefix* [$inst getName]] || [string match sg13g2_tie* $master]} {
    continue
  }
  regexp "^${spare_prefix}(.*)_\[a-z\]\[a-z0-9\]*_\[0-9\]+_\[0-9\]+\$" [$inst getName] -> cluster
  set place [regsub {(_[0-9]+)+$} $cluster {}]
  set state [expr {[spare_free $inst] ? "free" : "used"}]
  dict incr usage "$place $state"
  dict incr rows "$cluster [cell_function $master] $state"
  if {$state eq "used"} {
    dict lappend used_in $place [cell_function $master]
    if {[dict exists $names [$inst getName]]} {
      set name [dict get $names [$inst getName]]
    } elseif {[dict exists $spare_roles [$inst getName]]} {
      set name [dict get $spare_roles [$inst getName]]
    } else {
      error "eco: [$inst getName] is taken, and neither the change nor a repair took it"
    }
    puts $taken [format "%-40s %-22s %s" [$inst getName] $master $name]
  }
}
close $taken
foreach key [lsort [lsort -unique [lmap {key count} $rows {lrange $key 0 1}]]] {
  lassign $key cluster function
  set counts [lmap state {used free} {expr {[dict exists $rows "$cluster $function $state"] ? [dict get $rows "$cluster $function $state"] : 0}}]
  puts $listing [format "%-24s %-12s %5d %5d" $cluster $function {*}$counts]
}
close $listing
foreach place [lsort -unique [lmap {key count} $usage {lindex $key 0}]] {
  set used [expr {[dict exists $usage "$place used"] ? [dict get $usage "$place used"] : 0}]
  set left [expr {[dict exists $usage "$place free"] ? [dict get $usage "$place free"] : 0}]
  set kinds {}
  if {[dict exists $used_in $place]} {
    foreach function [lsort -unique [dict get $used_in $place]] {
      lappend kinds "$function [llength [lsearch -all -exact [dict get $used_in $place] $function]]"
    }
  }
  puts "eco: spares in $place: $used used ([join $kinds {, }]), $left left"
}
