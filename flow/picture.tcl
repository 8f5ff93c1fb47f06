# Picture of the placed wisun_bb

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(DESIGN_DIR)/$::env(PICTURE_STAGE).def
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
