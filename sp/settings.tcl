# Spare cells of the release 1.3 base

# Island grid
# Islands stand on a grid of about 200 um over the standard-cell area, so that every register is
# within about 150 um of one. A grid point with no register within the grid's half pitch serves no
# logic and is left out.
set spare_pitch 200.0
set spare_reach 150.0
set spare_cover_reach 140.0
set spare_register_radius 100.0
set spare_search_step 6.0
set spare_search_radius 90.0
set spare_island_width 24.0
set spare_macro_margin 12.0
set spare_edge_margin 4.0

# Extra islands where an ECO is likeliest
# An island goes at the centre of each unit's registers unless one stands within this distance.
set spare_control_units {run_control regfile host_bridge accumulator}
set spare_control_distance 60.0

# Cells of an island
# One of each gate for small fixes, two of the commonest, a buffer for a load beyond the fanout
# limit and two diodes for antennas on rerouted nets.
set spare_logic_mix {
  inv sg13g2_inv_1 2
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  and2 sg13g2_and2_1 1
  or2 sg13g2_or2_1 1
  xor2 sg13g2_xor2_1 1
  mux2 sg13g2_mux2_1 1
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  buf sg13g2_buf_2 1
}
set spare_diode_master sg13g2_antennanp
set spare_diode_count 2
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 7

# Spare flip-flops
# One flip-flop with reset goes into each of the islands with the most control registers within
# reach. It takes the clock branch of the nearest core registers, so that it never stops while the
# logic around it runs, and joins a leaf net of that branch that has room for one more load.
set spare_flop_master sg13g2_dfrbp_1
set spare_flop_count 20
set spare_flop_units {run_control regfile host_bridge spi_slave snapshot stream_tx rx_fifo accumulator}
set spare_flop_neighbours 8
set spare_branch_gates {u_gate_fe u_gate_aon u_gate_corr u_gate_ctl u_gate_acc}
set spare_leaf_fanout 8
