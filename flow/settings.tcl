# Flow settings of wisun_bb

# Libraries, from the platform where it has them, as sign-off reads them
set platform_dir   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set pdk_ref        $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef       $platform_dir/lef/sg13g2_tech.lef
set cell_lef       $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib_slow  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_masters {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}
set sram_lefs      {}
set sram_libs_slow {}
foreach master $sram_masters {
  set lef $platform_dir/lef/$master.lef
  set lib $platform_dir/lib/${master}_slow_1p08V_125C.lib
  if {![file exists $lef]} {
    set lef $pdk_ref/sg13g2_sram/lef/$master.lef
    set lib $pdk_ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  }
  lappend sram_lefs      $lef
  lappend sram_libs_slow $lib
}

# Floorplan
set core_utilization 0.46
# Frozen core of the base, width and height in um, which the 46% start gave the ungated netlist
set core_size        {3152.64 1576.26}
set core_aspect      0.5
# No power ring: the margin between core and die only holds the pins
set core_margin      10.0
set macro_channel    45.0
set macro_halo       10.0
set macro_orient     MX
set site_name        CoreSite
set pin_layer_vertical   Metal4
set pin_layer_horizontal Metal3
set pin_corner_keepout   20.0
set signal_layers    Metal2-Metal5
set clock_layers     Metal2-Metal5

# Routing tracks, on the cells' grid
set track_pitch_x 0.48
set track_pitch_y 0.42

# Power grid
set rail_width          0.44
set strap_m5_width      2.0
set strap_m5_pitch_core 75.6
set strap_m5_offset_core 20.79
set strap_m5_pitch_sram 30.24
set strap_m5_offset_sram 8.0
set strap_tm1_width     2.2
set strap_tm1_pitch     75.6
set strap_tm1_offset    13.6

# Scan
set scan_twin_prefix  sg13g2_s
set scan_flop_pattern sg13g2_df*
set scan_skip_pattern {*sync*.stage1*}
set scan_clock_gate   sg13g2_slgcp_1
set scan_chains_bb    7
set scan_chain_ring   7
set scan_bin_width    20.0

# Global placement
set place_density_floor  0.46
set place_density_margin 0.05
set place_timing_driven  1

# Spare cells
set spare_prefix     spare_
set spare_flop       sg13g2_sdfrbpq_1
set spare_reset_stage u_reset_sync_bb.stage2
set spare_tie_fanout 8
set spare_mix_room {
  sg13g2_inv_1 6 sg13g2_nand2_1 4 sg13g2_nor2_1 2 sg13g2_nand3_1 1 sg13g2_nor3_1 3
  sg13g2_a21oi_1 2 sg13g2_o21ai_1 1 sg13g2_a22oi_1 1 sg13g2_a221oi_1 2 sg13g2_mux2_1 1
  sg13g2_xor2_1 1 sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_buf_2 3 sg13g2_dlygate4sd3_1 1
  sg13g2_sdfrbpq_1 2 sg13g2_antennanp 3
}
set spare_mix_grid {
  sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
  sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_2 2 sg13g2_dlygate4sd3_1 1 sg13g2_sdfrbpq_1 1
  sg13g2_antennanp 2
}
set spare_rows_room 3
set spare_rows_grid 2
# Each room is centred on the mean of its registers, with its clusters at the offsets (um) given. The reach
# (um) is counted from the nearest of those registers.
set spare_rooms {
  slice_allocator  u_slice_allocator.*           150 {-75 -75 75 -75 -75 75 75 75}
  cca_decision     u_cca_decision.*              250 {-125 0 125 0}
  config_registers u_config_registers.cfg_rdata* 300 {0 0 0 350}
}
set spare_grid {11 6}

# Repair
set derate_late         1.05
set derate_early        0.95
set setup_uncertainty   0.25
set repair_setup_margin 0.0
set max_utilization     70

# Detailed placement
set detail_max_displacement {50 20}

# Checks
# Inputs that are asynchronous, bounded by set_max_delay instead of an input delay
set async_inputs {rst_bb_n rst_ring_n}

# Allowances for the two functional ECOs
# Room is the free row area (fill cells count as free) inside the box of a unit's registers, grown by the margin.
set eco_loop_registers {u_slice_allocator.*}
set eco_loop_slack_min 1.25
set eco_room_margin    20.0
set eco_room           {u_slice_allocator.* 2000 u_cca_decision.* 1000}
# New flops of each change, and the clock leaves that they may join
set eco_new_flops        {u_slice_allocator.* 4 u_cca_decision.* 2}
set eco_leaf_fanout_max  8
set eco_leaf_slew_max    0.15
# Setup margin of the ECO's timing repair, for the difference between the flow's and sign-off's extraction
set eco_setup_margin     0.1
# Reach (um) of a spare cell for a change away from the rooms, and the span (um) past which a net that the
# metal-only change lengthens takes a spare buf_2
set eco_spare_reach_core 300
set eco_spare_wire_max   250
# Free spares that each room must keep within reach, as ECO B's difference takes them when synthesized
# from the spare mix alone
set eco_spares_needed {
  slice_allocator  {sg13g2_inv_1 5 sg13g2_nand2_1 1 sg13g2_nor3_1 1 sg13g2_a21oi_1 4 sg13g2_sdfrbpq_1 1}
  cca_decision     {sg13g2_inv_1 5 sg13g2_a221oi_1 4}
  config_registers {
    sg13g2_inv_1 7 sg13g2_nand2_1 4 sg13g2_nor2_1 2 sg13g2_nor3_1 1 sg13g2_a22oi_1 1 sg13g2_mux2_1 1
    sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_buf_2 2 sg13g2_sdfrbpq_1 1
  }
}
