# Release 1.2 layout settings

# Outline of releases 1.0 and 1.1
# The core is not sized from the netlist, since the pads, outline and macro places stay as built.
set lp_die_size 2260.0
set lp_core_box {376.32 374.22 1886.88 1886.22}
set lp_keepout_box {376.32 374.22 676.32 674.22}

# Leaf clock gates
# The kit's clock gate has the drive of a size 1 buffer. A gate drives its registers directly up to
# an estimated load that keeps their clock pins within the slew limit at typical (150 ps, met at
# 35 fF), and through one buffer above it. The estimate is held below 35 fF, since groups estimated
# at up to 35 fF reached 154 ps.
set leaf_gate_master sg13g2_slgcp_1
set leaf_gate_pattern {u_core.u_gate_*}
set leaf_gate_max_registers 8
set leaf_gate_max_load_ff 30.0
set leaf_buffer_master sg13g2_buf_2
set leaf_buffer_max_load_ff 50.0
set leaf_buffer_count 0
set leaf_register_pin_ff 2.94
set leaf_wire_ff_per_um 0.145
set leaf_wire_factor 1.3
set leaf_gate_count 0
