# Detailed placement of wisun_bb

source [file join [file dirname [info script]] common.tcl]

open_stage repair

detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose

# Check that every placed cell reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report slow-corner timing of the placed design
time_slow_corner

set report $out_dir/placed_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -path_group clk_bb -group_path_count 3 -fields {fanout capacitance slew} >> $report
report_checks -path_delay max -path_group clk_ring -group_path_count 1 >> $report
report_design_area >> $report
puts [exec head -4 $report]

save_stage placed
