# Spare cells of wisun_bb

source [file join [file dirname [info script]] common.tcl]

open_stage place_global

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set clock   [$block findNet clk_bb]
set scan_en [$block findNet scan_en]
if {$clock eq "NULL" || $scan_en eq "NULL"} {
  error "no net clk_bb or scan_en"
}

# Find the synchronized clk_bb reset, the output of the test-mode mux behind the synchronizer's last stage
set stage2 [$block findNet $spare_reset_stage]
if {$stage2 eq "NULL"} {
  error "no net $spare_reset_stage"
}
set resets {}
foreach iterm [$stage2 getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [$inst findITerm S] ne "NULL"} {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend resets [$output getNet]
      }
    }
  }
}
if {[llength $resets] != 1} {
  error "expected one test-mode mux behind $spare_reset_stage, found [llength $resets] outputs"
}
set reset [lindex $resets 0]
puts "spares: flop resets on [$reset getName], behind [$stage2 getName]"

# Index the rows by their lower edge
set site   [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set row_h  [$site getHeight]
set spans  [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Tell whether a block of rows starting at x, y lies on rows and clear of the clusters placed so far
set taken {}
proc fits {x y width rows} {
  for {set r 0} {$r < $rows} {incr r} {
    set level [expr {$y + $r * $::row_h}]
    if {![dict exists $::spans $level]} {
      return 0
    }
    set inside 0
    foreach span [dict get $::spans $level] {
      if {[lindex $span 0] <= $x && $x + $width <= [lindex $span 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
  }
  foreach box $::taken {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $rows * $::row_h > $y0} {
      return 0
    }
  }
  return 1
}

# Find the lower left corner nearest to a centre (um) for a block, searching one grid cell around it
proc block_corner {cx cy width rows} {
  set core_x0 [$::core xMin]
  set core_y0 [$::core yMin]
  set half_w [expr {$::grid_w / 2}]
  set half_h [expr {$::grid_h / 2}]
  set best {}
  set best_distance inf
  for {set dy -$half_h} {$dy <= $half_h} {set dy [expr {$dy + $::row_h}]} {
    set y [expr {$core_y0 + round((round($cy * $::dbu) + $dy - $rows * $::row_h / 2 - $core_y0) / double($::row_h)) * $::row_h}]
    for {set dx 0} {$dx <= $half_w} {set dx [expr {$dx + 20 * $::site_w}]} {
      foreach sign {1 -1} {
        set x [expr {round($cx * $::dbu) + $sign * $dx - $width / 2}]
        set x [expr {$core_x0 + round(($x - $core_x0) / double($::site_w)) * $::site_w}]
        set distance [expr {abs($x + $width / 2 - $cx * $::dbu) + abs($y + $rows * $::row_h / 2 - $cy * $::dbu)}]
        if {$distance < $best_distance && [fits $x $y $width $rows]} {
          set best [list $x $y]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error [format "no room on the rows for a spare cluster at %.0f, %.0f um" $cx $cy]
  }
  return $best
}

# Count the inputs that a mix ties low
proc tie_loads {mix} {
  set low 0
  foreach {master count} $mix {
    if {$master eq $::spare_flop} {
      incr low $count
      continue
    }
    foreach mterm [[$::db findMaster $master] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        incr low $count
      }
    }
  }
  return $low
}

# Pack masters into rows of equal width, widest first, and return the width and each master's row and offset
proc pack {masters rows} {
  set widths {}
  set total 0
  foreach master $masters {
    set width [[$::db findMaster $master] getWidth]
    lappend widths [list $master $width]
    incr total $width
  }
  set widths [lsort -integer -decreasing -index 1 $widths]
  set limit [expr {int(ceil(double($total) / $rows / $::site_w)) * $::site_w}]
  while 1 {
    set used [lrepeat $rows 0]
    set slots {}
    foreach item $widths {
      lassign $item master width
      for {set r 0} {$r < $rows && [lindex $used $r] + $width > $limit} {incr r} {}
      if {$r == $rows} {
        break
      }
      lappend slots [list $master $r [lindex $used $r]]
      lset used $r [expr {[lindex $used $r] + $width}]
    }
    if {[llength $slots] == [llength $widths]} {
      return [list $limit $slots]
    }
    incr limit $::site_w
  }
}

# Make a tie cell and its net
proc tie_net {name master pin} {
  set tie [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  [$tie findITerm $pin] connect $net
  return [list $tie $net]
}

# Add one cluster at a centre (um)
proc add_cluster {name cx cy mix rows} {
  set lows  [expr {int(ceil(double([tie_loads $mix]) / $::spare_tie_fanout))}]
  set highs 1
  set masters [concat [lrepeat $lows sg13g2_tielo] [lrepeat $highs sg13g2_tiehi]]
  foreach {master count} $mix {
    lappend masters {*}[lrepeat $count $master]
  }
  lassign [pack $masters $rows] width slots
  lassign [block_corner $cx $cy $width $rows] x0 y0
  lappend ::taken [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $rows * $::row_h}]]

  # Place the cells on the block's rows
  set cells {}
  set ties  {}
  set kept  {}
  set index 0
  foreach slot $slots {
    lassign $slot master row offset
    set y [expr {$y0 + $row * $::row_h}]
    set orient [lindex [dict get $::spans $y] 0 2]
    set kind [string map {sg13g2_ {}} $master]
    if {[string match sg13g2_tie* $master]} {
      set pin [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]
      lassign [tie_net $::spare_prefix${name}_${kind}_$index $master $pin] inst net
      lappend ties $master $net
      lappend kept $inst
    } else {
      set inst [odb::dbInst_create $::block [$::db findMaster $master] $::spare_prefix${name}_${kind}_$index]
      lappend cells $inst
    }
    $inst setOrient $orient
    $inst setLocation [expr {$x0 + $offset}] $y
    $inst setPlacementStatus PLACED
    incr index
  }

  # Share the tie cells among the inputs, and put the flops' resets on the synchronized reset
  set low_nets {}
  foreach {master net} $ties {
    if {$master eq "sg13g2_tielo"} {
      lappend low_nets $net
    }
  }
  set low 0
  foreach inst $cells {
    set flop [expr {[[$inst getMaster] getName] eq $::spare_flop}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$flop && $pin eq "CLK"} {
        $iterm connect $::clock
      } elseif {$flop && $pin in {SCE SCD}} {
        $iterm connect $::scan_en
      } elseif {$flop && $pin eq "RESET_B"} {
        $iterm connect $::reset
      } else {
        $iterm connect [lindex $low_nets [expr {$low / $::spare_tie_fanout}]]
        incr low
      }
    }

    if {!$flop} {
      lappend kept $inst
    }
  }

  # Keep the gates, ties and tie nets from repair, and leave the flops free, since a dont_touch flop stops
  # the tree builder. The flags go on last, because the database refuses to connect a pin to a dont_touch
  # net (ODB-0373).
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  foreach {master net} $ties {
    $net setDoNotTouch 1
  }
  set flops [llength [lsearch -all -exact [lmap inst $cells {[$inst getMaster] getName}] $::spare_flop]]
  set x [expr {($x0 + $width / 2.0) / $::dbu}]
  set y [expr {($y0 + $rows * $::row_h / 2.0) / $::dbu}]
  puts [format "spares: %-20s at %7.1f %7.1f um (%3.0f um off), %2d cells, %d flops, %d tielo, %d tiehi, %.1f x %.1f um" \
    $name $x $y [expr {abs($x - $cx) + abs($y - $cy)}] [llength $cells] $flops $lows $highs \
    [expr {double($width) / $::dbu}] [expr {double($rows * $::row_h) / $::dbu}]]
}

# Size the grid cells over the core
lassign $spare_grid columns lines
set grid_w [expr {[$core dx] / double($columns)}]
set grid_h [expr {[$core dy] / double($lines)}]

# Place the room clusters around the mean of each unit's registers
foreach {room pattern reach offsets} $spare_rooms {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm D] ne "NULL"} {
      lappend xs [[$inst getBBox] xCenter]
      lappend ys [[$inst getBBox] yCenter]
    }
  }
  if {[llength $xs] == 0} {
    error "no register matches $pattern"
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]
  puts [format "spares: room %s centred at %.1f %.1f um on %d registers" $room $cx $cy [llength $xs]]
  set index 0
  foreach {dx dy} $offsets {
    add_cluster ${room}_$index [expr {$cx + $dx}] [expr {$cy + $dy}] $spare_mix_room $spare_rows_room
    incr index
  }
}

# Place a grid cluster in each grid cell
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set cx [expr {([$core xMin] + ($column + 0.5) * $grid_w) / $dbu}]
    set cy [expr {([$core yMin] + ($line + 0.5) * $grid_h) / $dbu}]
    add_cluster grid_${column}_$line $cx $cy $spare_mix_grid $spare_rows_grid
  }
}

# Count the spares by cell
set counts [dict create]
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    dict incr counts [[$inst getMaster] getName]
  }
}
set total 0
foreach {master count} [lsort -stride 2 $counts] {
  puts [format "spares: %-22s %5d" $master $count]
  incr total $count
}
puts "spares: $total cells in [llength $taken] clusters"

global_connect
save_stage spares
