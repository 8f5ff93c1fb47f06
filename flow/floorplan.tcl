# Floorplan of wisun_bb

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_libraries
read_verilog $out_dir/synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# Sum cell area as after scan insertion, and macro area
set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[string match $scan_flop_pattern $name] && ![string match $scan_skip_pattern [$inst getName]]} {
    set twin [$db findMaster [string map [list sg13g2_ $scan_twin_prefix] $name]]
    if {$twin eq "NULL"} {
      error "no scan twin for $name"
    }
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Size the core for the target utilization, twice as wide as high
set site "NULL"
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} {
    set site $found
  }
}
set site_w     [expr {double([$site getWidth]) / $dbu}]
set row_h      [expr {double([$site getHeight]) / $dbu}]
set core_area  [expr {($cell_area + $macro_area) / $core_utilization}]
set core_h     [expr {ceil(sqrt($core_area * $core_aspect) / $row_h) * $row_h}]
set core_w     [expr {ceil($core_h / $core_aspect / $site_w) * $site_w}]
set margin_x   [expr {ceil($core_margin / $site_w) * $site_w}]
set margin_y   [expr {ceil($core_margin / $row_h) * $row_h}]
# Keep the frozen core where the settings give it, whatever the netlist's area
if {[llength $core_size] == 2} {
  puts [format "floorplan: %.2f x %.2f um for the target utilization, frozen core taken" $core_w $core_h]
  lassign $core_size core_w core_h
}
set die_w      [expr {$core_w + 2 * $margin_x}]
set die_h      [expr {$core_h + 2 * $margin_y}]
puts [format "floorplan: cell area %.0f um2, macro area %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_w $core_h $die_w $die_h]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the macros by their wrapper instance
proc macro_of {wrapper} {
  set found {}
  foreach inst $::macros {
    if {[string match "$wrapper.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro under $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

# Place a macro with its lower left corner on the site and row grid
proc put_macro {inst x y} {
  set x [expr {$::core_x0 + floor(($x - $::core_x0) / $::site_w) * $::site_w}]
  set y [expr {$::core_y0 + [snap [expr {$y - $::core_y0}] $::row_h]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $::macro_orient -exact
  $inst setPlacementStatus FIRM
  return [list $x $y]
}

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_w}]
set core_y1 [expr {$margin_y + $core_h}]
set core_xc [expr {($core_x0 + $core_x1) / 2}]

# Stack the neighbor banks from the south-west corner
set y $core_y0
set nbr_top $core_y0
set nbr_channels {}
set nbr_count 0
while {![catch {macro_of u_nbr_bank$nbr_count} inst]} {
  lassign [macro_size $inst] w h
  lassign [put_macro $inst $core_x0 $y] x y
  set nbr_w $w
  set nbr_top [expr {$y + $h}]
  lappend nbr_channels [list $nbr_top [expr {$nbr_top + $macro_channel}]]
  set y [expr {$nbr_top + $macro_channel}]
  incr nbr_count
}
set nbr_channels [lrange $nbr_channels 0 end-1]

# Stack the receive buffers from the south-east corner
set y $core_y0
set rx_top $core_y0
set rx_channels {}
set rx_count 0
while {![catch {macro_of u_rx_buf$rx_count} inst]} {
  lassign [macro_size $inst] w h
  lassign [put_macro $inst [expr {$core_x1 - $w}] $y] x y
  set rx_w $w
  set rx_top [expr {$y + $h}]
  lappend rx_channels [list $rx_top [expr {$rx_top + $macro_channel}]]
  set y [expr {$rx_top + $macro_channel}]
  incr rx_count
}
set rx_channels [lrange $rx_channels 0 end-1]

# Leave a TopMetal1 pitch between the plan memories and the transmit buffer, so that the rows
# between them meet a strap
set centre_gap [expr {max($macro_channel, $strap_tm1_pitch + 2 * $macro_halo)}]

# Stack the plan memories west of the centre, beside the neighbor banks
set inst [macro_of u_plan_mask]
lassign [macro_size $inst] plan_w plan_h
set plan_x [expr {$core_xc - $centre_gap / 2 - $plan_w}]
if {$plan_x < $core_x0 + $nbr_w + $macro_channel} {
  error "plan memories do not fit between the neighbor banks and the centre"
}
lassign [put_macro $inst $plan_x $core_y0] plan_x plan_y
put_macro [macro_of u_plan_list] $plan_x [expr {$plan_y + $plan_h + $macro_channel}]

# Place the transmit buffer east of the centre
set inst [macro_of u_tx_buf]
lassign [macro_size $inst] tx_w tx_h
set tx_x [expr {$core_xc + $centre_gap / 2}]
if {$tx_x + $tx_w > $core_x1 - $rx_w - $macro_channel} {
  error "transmit buffer does not fit between the centre and the receive buffers"
}
put_macro $inst $tx_x $core_y0

# Check that every macro is placed
foreach inst $macros {
  if {![$inst isPlaced]} {
    error "macro [$inst getName] is not placed"
  }
}

# Keep cells off the macros' edges
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, round($core_x0 * $dbu))}] \
    [expr {max([$box yMin] - $halo, round($core_y0 * $dbu))}] \
    [expr {min([$box xMax] + $halo, round($core_x1 * $dbu))}] \
    [expr {min([$box yMax] + $halo, round($core_y1 * $dbu))}] $inst
}

# Cut the rows around the macros. The kit has no tap cells, and its tapcell script only cuts rows.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins in their fixed order
source [file join [file dirname [info script]] pin_order.tcl]

proc spread_pins {names edge layer from to} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  if {$step < 1.0} {
    error "no room for $count pins on the $edge edge between $from and $to"
  }
  set i 0
  foreach name $names {
    set pos [expr {$from + ($i + 0.5) * $step}]
    switch $edge {
      north {
        set pos [expr {[snap $pos $::track_pitch_x]}]
        place_pin -pin_name $name -layer $layer -location [list $pos $::die_h] -force_to_die_boundary
      }
      west {
        set pos [expr {[snap $pos $::track_pitch_y]}]
        place_pin -pin_name $name -layer $layer -location [list 0 $pos] -force_to_die_boundary
      }
      east {
        set pos [expr {[snap $pos $::track_pitch_y]}]
        place_pin -pin_name $name -layer $layer -location [list $::die_w $pos] -force_to_die_boundary
      }
    }
    incr i
  }
}

# North pins run west to east
spread_pins $pins_north_west north $pin_layer_vertical \
  [expr {$core_x0 + $pin_corner_keepout}] [expr {$core_x0 + $nbr_w}]
spread_pins $pins_north_middle north $pin_layer_vertical \
  [expr {$core_x0 + $nbr_w + $macro_channel}] [expr {$core_x1 - $rx_w - $macro_channel}]
spread_pins $pins_north_east north $pin_layer_vertical \
  [expr {$core_x1 - $rx_w}] [expr {$core_x1 - $pin_corner_keepout}]

# Side pins run north to south, first above the macro column, then in its channels
proc spread_side {edge top_names channel_names column_top channels} {
  spread_pins [lreverse $top_names] $edge $::pin_layer_horizontal \
    [expr {$column_top + $::macro_halo}] [expr {$::core_y1 - $::pin_corner_keepout}]
  set per_channel [expr {int(ceil(double([llength $channel_names]) / [llength $channels]))}]
  set index 0
  foreach channel [lreverse $channels] {
    lassign $channel bottom top
    set group [lrange $channel_names $index [expr {$index + $per_channel - 1}]]
    spread_pins [lreverse $group] $edge $::pin_layer_horizontal \
      [expr {$bottom + $::macro_halo}] [expr {$top - $::macro_halo}]
    incr index $per_channel
  }
}
spread_side west $pins_west_top $pins_west_channels $nbr_top $nbr_channels
spread_side east $pins_east_top $pins_east_channels $rx_top $rx_channels

# Check that every port has a pin
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}

save_stage floorplan
