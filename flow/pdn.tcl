# Power grid of wisun_bb

source [file join [file dirname [info script]] common.tcl]

open_stage floorplan

# Connect supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid with its supply pins on TopMetal1, no ring
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
  -offset $strap_tm1_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 runs along the Metal1 rails, so each strap sits midway between two rails. Over a rail it
# would block that rail's vias to TopMetal1 along its whole length.
add_pdn_stripe -grid core -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch_core \
  -offset $strap_m5_offset_core
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Metal5 straps across each SRAM reach its Metal4 supply pins. Under MX the VDDARRAY! pins of the
# 64x64 memory cover only the lowest 18.9 um, so the first VDD strap sits 8 um up, and a pitch of
# 30.24 um puts further VDD straps on the VDD! pins at the top of every memory type.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo $macro_halo -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch_sram \
  -offset $strap_m5_offset_sram -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Check both nets
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage pdn
