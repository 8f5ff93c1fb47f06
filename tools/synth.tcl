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
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top wisun_bb {*}$rtl_files
link_design wisun_bb
read_sdc -read_dir /opt/signoff $sdc_file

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
