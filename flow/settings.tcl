# Layout settings by stage

# Design
set design_top bbm_chip
set threads [expr {[info exists ::env(BBM_THREADS)] ? $::env(BBM_THREADS) : 4}]

# Kit
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit_ref [file join $pdk_root ihp-sg13g2 libs.ref]
set platform_lef [file join $flow_home platforms ihp-sg13g2 lef]

# Take the LEF views that sign-off reads: the flow platform's, and the kit's for the
# memories that the platform lacks
set tech_lef [file join $platform_lef sg13g2_tech.lef]
set cell_lefs [list \
  [file join $platform_lef sg13g2_stdcell.lef] \
  [file join $platform_lef sg13g2_io.lef] \
  [file join $platform_lef bondpad_70x70.lef] \
  [file join $kit_ref sg13g2_sram lef RM_IHPSG13_1P_256x32_c2_bm_bist.lef] \
  [file join $kit_ref sg13g2_sram lef RM_IHPSG13_2P_256x32_c2_bm_bist.lef] \
  [file join $platform_lef RM_IHPSG13_1P_256x48_c2_bm_bist.lef]]
set slow_libs [list \
  [file join $kit_ref sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib] \
  [file join $kit_ref sg13g2_io lib sg13g2_io_slow_1p08V_3p0V_125C.lib] \
  [file join $kit_ref sg13g2_sram lib RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
  [file join $kit_ref sg13g2_sram lib RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib] \
  [file join $kit_ref sg13g2_sram lib RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib]]
set wire_rc_script [file join $flow_home platforms ihp-sg13g2 setRC.tcl]
set core_site CoreSite
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Floorplan
set target_utilization 52.0
set utilization_tolerance 1.5
set utilization_growth 12.0
set row_tolerance 3.78
set keepout_size 300.0
set pad_depth 180.0
set pad_width 80.0
set corner_size 180.0
set slots_per_side 20
set bond_pad_master bondpad_70x70
set bond_pad_size 70.0
set seal_ring_allowance 70.0
set pad_gap_min 1.0
set core_gap_min 35.0
set core_grid 3.36
set spare_sides {north east}
set spare_slots_min 2

# Tracks on the cells' grid
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Routing
set signal_layers Metal2-TopMetal1
set signal_layer_top TopMetal1
set supply_layer_top TopMetal2
set all_signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Macros
set macro_halo 10.0
set macro_edge_gap 20.0
set macro_face_channel 60.0
set macro_back_channel 40.0
set macro_min_channel 40.0
set macro_orientations {R0 MX MY R180}

# Power grid
set rail_width 0.44
set ring_width 12.0
set ring_spacing 5.0
set ring_core_offset 3.0
set tm1_strap_width 6.0
set tm1_strap_pitch 60.0
set tm1_strap_offset 20.0
set tm2_strap_width 8.0
set tm2_strap_pitch 60.0
set tm2_strap_offset 25.0
set m5_strap_width 3.0
set m5_strap_pitch 14.0
set m5_strap_offset 2.0
# Pad links: top metal wider than 30 um both ways needs slits by the kit's rules, so each link
# is drawn as fingers of at most this width with this gap between them. The kit's TM2.bR wants
# 5 um between TopMetal2 lines wider than 5 um that run side by side for more than 50 um, as
# fingers do; the same gap serves TopMetal1.
set link_finger_width 20.0
set link_finger_gap 5.0
set ir_power_mw 100.0
set ir_macro_mw 2.0
set ir_supply_volts 1.2
set ir_drop_limit_pct 2.5

# Scan
set scan_chain_count 3
set scan_swaps {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_1
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_1
}
set scan_flop_pattern {sg13g2_sdfrbp*}
set scan_lockup_latch sg13g2_dllrq_1
set scan_tie_high sg13g2_tiehi
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8
set scan_first_stage_pattern {*stage1*}
set scan_out_gate_pattern {u_scan_out_gate_%d}
set scan_in_pad_pattern {u_pad_scan_in_%d}
set scan_enable_pad u_pad_scan_en
set scan_domain_chains {
  0 core
  1 core
  2 {dco sclk}
}
set clock_root_pads {
  u_pad_core_clk core
  u_pad_dig_dco dco
  u_pad_spi_sclk sclk
  u_pad_tck tck
}

# Placement
set propagated_clocks {str_launch sout}
set forwarded_clock_pad u_pad_str_clk
set forwarded_clock_buffer sg13g2_buf_8
set place_density 0.60
set place_seed 1
set place_repair_timing 1
set slack_target -0.375
