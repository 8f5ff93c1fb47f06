# Hand-off views of wisun_bb: abstract, timing model of one corner, parasitics, and constraints by mode

source [file join [file dirname [info script]] backend.tcl]

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Write the constraints of another mode alone, from a session of their own
if {[info exists ::env(VIEW_MODE)]} {
  read_db $out_dir/final.odb
  foreach lib [concat [list $cell_lib_slow] $sram_libs_slow] {
    read_liberty $lib
  }
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  write_sdc -no_timestamp $view_dir/${design}_$::env(VIEW_MODE).sdc
  puts "handoff: constraints of the $::env(VIEW_MODE) mode written to $view_dir/${design}_$::env(VIEW_MODE).sdc"
  exit
}

# Read the finished layout with the one corner's libraries
set corner $::env(VIEW_CORNER)
read_db $out_dir/final.odb
if {$corner eq "slow"} {
  set libs [concat [list $cell_lib_slow] $sram_libs_slow]
} elseif {$corner eq "fast"} {
  set libs [concat [list $cell_lib_fast] $sram_libs_fast]
} else {
  error "unknown corner $corner"
}
foreach lib $libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Time on the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts "handoff: $corner corner, worst setup [format %.3f [expr {1e9 * [sta::worst_slack_cmd max]}]] ns, worst hold [format %.3f [expr {1e9 * [sta::worst_slack_cmd min]}]] ns"

# Write the timing model of this corner
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
puts "handoff: timing model written to $view_dir/${design}_$corner.lib"

# Write the views that do not depend on the corner once, with the slow session
if {$corner eq "slow"} {
  write_spef $view_dir/$design.spef
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  write_sdc -no_timestamp $view_dir/${design}_func.sdc
  puts "handoff: parasitics, abstract and constraints written to $view_dir"
}
