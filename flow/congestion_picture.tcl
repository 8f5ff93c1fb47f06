# Congestion picture of the globally routed wisun_bb

source [file join [file dirname [info script]] backend.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $out_dir/route_global.def

# Route the placement again with the flow's layers and adjustments
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# Draw the routing congestion over the layout
gui::set_heatmap Routing rebuild
save_image -width $::env(PICTURE_WIDTH) -display_option {"Heat Maps/Routing Congestion" true} $::env(PICTURE_FILE)
gui::dump_heatmap Routing $out_dir/congestion_map.csv
