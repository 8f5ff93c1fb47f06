# Detailed routing of wisun_bb

source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
open_stage_corners route_global
set_sram_hold_margin

# Route on the global guides
route_detailed route_detail

# Save before extraction, which drops the router's patches
save_stage route_detail

# Time on the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_spef $out_dir/route_detail.spef
report_stage route_detail
