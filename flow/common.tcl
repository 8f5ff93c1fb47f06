# Shared steps of the flow stages

source [file join [file dirname [info script]] settings.tcl]

set design  $::env(DESIGN)
set out_dir $::env(DESIGN_DIR)
set_thread_count $::env(THREADS)

proc read_libraries {} {
  foreach lib [concat [list $::cell_lib_slow] $::sram_libs_slow] {
    read_liberty $lib
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
}

proc open_stage {name} {
  read_db $::out_dir/$name.odb
  read_libraries
  read_constraints
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Time at the slow corner with ideal clocks, on estimated wires
proc time_slow_corner {} {
  set_timing_derate -early $::derate_early -cell_delay
  set_timing_derate -late  $::derate_late  -cell_delay
  set_timing_derate -early $::derate_early -net_delay
  set_timing_derate -late  $::derate_late  -net_delay
  set_clock_uncertainty -setup $::setup_uncertainty [all_clocks]
  estimate_parasitics -placement
}

proc save_stage {name} {
  write_db $::out_dir/$name.odb
  write_def $::out_dir/$name.def
  puts "stage $name written to $::out_dir"
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc flops {} {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::scan_flop_pattern [[$inst getMaster] getName]]} {
      lappend result $inst
    }
  }
  return $result
}
