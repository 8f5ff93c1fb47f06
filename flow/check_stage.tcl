# Readiness checks of a placed stage, for one mode

source [file join [file dirname [info script]] common.tcl]

set stage    $::env(CHECK_STAGE)
set sdc_file $::env(CHECK_SDC)
set failures 0

proc fail {what} {
  incr ::failures
  puts "FAIL $what"
}

read_db $out_dir/$stage.odb
read_libraries

# Record every object query of the constraints
set ::queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command ::queried_$command
  proc $command {args} [string map [list @ $command] {
    set found [uplevel 1 [list ::queried_@ {*}$args]]
    set file ""
    catch {set file [dict get [info frame -1] file]}
    if {"-quiet" ni $args && ![string match /opt/* $file]} {
      lappend ::queries [list @ $args [llength $found]]
    }
    return $found
  }]
}

set ::clock_tree_built 0
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Fail on a constraint that matches nothing
foreach query $::queries {
  lassign $query command words count
  if {$count == 0} {
    fail "constraint matches nothing: $command $words"
  }
}
puts "check: [llength $::queries] object queries in $sdc_file"

# Fail on unconstrained endpoints, unclocked registers and ports without a budget
foreach flag {-unconstrained_endpoints -no_clock -multiple_clock -loops -no_output_delay -no_input_delay} {
  sta::redirect_string_begin
  check_setup -verbose $flag
  set text [string trim [sta::redirect_string_end]]
  if {$text eq ""} {
    continue
  }
  # Asynchronous inputs are bounded by set_max_delay and carry no input delay
  if {$flag eq "-no_input_delay"} {
    set listed [lrange [split $text "\n"] 1 end]
    set others {}
    foreach port $listed {
      if {[string trim $port] ni $async_inputs} {
        lappend others [string trim $port]
      }
    }
    if {$others eq {}} {
      continue
    }
  }
  fail "check_setup $flag: $text"
}

# Fail on a macro outside the core, overlapping another or turned
set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro [$inst getName] has orientation [$inst getOrient]"
  }
  if {![$inst isFixed]} {
    fail "macro [$inst getName] is not fixed"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "check: [llength $macros] macros"

# Fail on a supply pin that is not on a supply net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}
# Check the grid's connectivity once the cells sit on rows; before that the grid stage has checked it
if {$::env(CHECK_GRID)} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "power grid of $net: $message"
    }
  }
}

if {$failures} {
  puts "check: $stage in [file tail $sdc_file]: $failures failed"
  exit 1
}
puts "check: $stage in [file tail $sdc_file]: passed"
