# Picture of a revision's ECO cells: the region around the allocator, with the cells that the netlist
# difference of both ECOs added highlighted (the buffers of their repair carry the tool's names, so they are not)

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(DESIGN_DIR)/final.def

# Cells that the ECOs added: their tagged gates and buffers, and the new flops by name
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(eco_[ab]_|u_slice_allocator\.held|u_cca_decision\.heard$|u_config_registers\.settings\\?\[40)} $name]} {
    gui::highlight_inst $name 0
    incr count
  }
}
puts "eco_picture: $count cells highlighted"
# Cells alone, without wires, so that the highlighted ones stand out
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
lassign $::env(PICTURE_AREA) x1 y1 x2 y2
save_image -area [list $x1 $y1 $x2 $y2] -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
