# Finish of wisun_bb

source [file join [file dirname [info script]] backend.tcl]

set ::clock_tree_built 1
open_stage_corners route_eco

# Fill the rows with plain fill cells
# Decap cells are left out, because next to some cells they break the kit's Metal1 spacing rule M1.b.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the supplies of every cell once more
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage final
write_verilog -remove_cells $fill_cells $out_dir/final.v
puts "finish: netlist written to $out_dir/final.v"
