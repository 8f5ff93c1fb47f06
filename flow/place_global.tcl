# Global placement of wisun_bb

source [file join [file dirname [info script]] common.tcl]

open_stage scan_swap

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Find the free area that rows give the cells
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# Place at the core utilization target, or just above the rows' own fill
set row_fill [expr {$cell_area / $row_area}]
set density  [expr {max($place_density_floor, $row_fill + $place_density_margin)}]
puts [format "place global: cell area %.0f um2 in rows of %.0f um2 (%.1f%%), density %.3f" \
  $cell_area $row_area [expr {100 * $row_fill}] $density]

set options [list -density $density -routability_driven]
if {$place_timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options

save_stage place_global
