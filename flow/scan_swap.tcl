# Scan flop swap of wisun_bb

source [file join [file dirname [info script]] common.tcl]

open_stage pdn

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "no net scan_en"
}

# Swap each flop for its scan twin, keeping its name and nets
set swapped 0
set kept {}
foreach inst [flops] {
  set name [$inst getName]
  if {[string match $scan_skip_pattern $name]} {
    lappend kept $name
    continue
  }
  set master_name [[$inst getMaster] getName]
  set twin [$db findMaster [string map [list sg13g2_ $scan_twin_prefix] $master_name]]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }

  # Tie the scan controls until the chains are stitched
  [$inst findITerm SCE] connect $scan_en
  [$inst findITerm SCD] connect $scan_en
  incr swapped
}
puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer first stages kept"
foreach name $kept {
  puts "  kept $name"
}
if {$swapped == 0} {
  error "no flop was swapped"
}

# Put every clock gate's test enable on scan_en, since synthesis ties those of its own gates low
set gate_count 0
set gates_moved 0
set ties_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $scan_clock_gate} {
    continue
  }
  incr gate_count
  set test_enable [$inst findITerm SCE]
  set old [$test_enable getNet]
  if {$old eq $scan_en} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_en
  incr gates_moved

  # Remove a tie cell that no load is left on
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      incr ties_removed
    }
  }
}
puts "scan swap: $gate_count clock gates, $gates_moved test enables moved to scan_en, $ties_removed tie cells removed"

global_connect
save_stage scan_swap
