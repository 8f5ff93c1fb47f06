# Synthesis of wisun_bb

# Take the output folder, SDC, thread count and RTL files, and the libraries from the environment
lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]

set_thread_count $threads

# Read cells, then macros, since the first library sets the time unit
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)

# Keep scan flops, clock gates and hold cells for later steps
set barred {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Bar every gate outside SYNTH_CELLS where it is given, for a change that only spare cells may carry
# Registers, latches, clock gates and ties stay as above.
if {[info exists ::env(SYNTH_CELLS)] && $::env(SYNTH_CELLS) ne ""} {
  foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {[string match sg13g2_* $name] && $name ni $::env(SYNTH_CELLS)
        && ![regexp {^sg13g2_(s?df|dl[hl]|s?lgcp|tie)} $name]} {
      lappend barred $name
    }
  }
  puts "synthesis: [llength $barred] cells barred, gates only of $::env(SYNTH_CELLS)"
}
set_dont_use $barred

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Turn register enables into clock gates where CLOCK_GATING is 1, leaving the allocator's loop and the CCA
# flags on plain registers
set clock_gating [expr {[info exists ::env(SYNTH_CLOCK_GATING)] && $::env(SYNTH_CLOCK_GATING) eq "1"}]
if {$clock_gating} {
  set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -except {u_slice_allocator u_cca_decision}
}

read_rtl -top wisun_bb {*}$rtl_files
link_design wisun_bb
read_sdc -read_dir /opt/signoff $sdc_file

# Time the reset, scan and test ports for synthesis alone
# Without an input delay there, every register's clear reads a port through the reset synchronizers'
# test-mode bypass, and synthesis takes every enable as untimed and gates none.
if {$clock_gating} {
  set_input_delay 0.0 -clock clk_bb [get_ports {rst_bb_n rst_ring_n scan_en test_mode}]
}

# Keep the instantiated clock gates, also those that are always enabled
set_dont_touch [get_cells -hierarchical *u_icg]

file mkdir $out_dir/stages
synthesize -stages $out_dir/stages

write_netlist -flat $out_dir/synth.v

# Report count, area and the estimate
report_results
report_design_area > $out_dir/synth_area.rpt
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_checks -path_count 20 > $out_dir/synth_timing.rpt
