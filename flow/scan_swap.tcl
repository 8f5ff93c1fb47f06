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

global_connect
save_stage scan_swap
