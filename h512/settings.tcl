# Release 3.0 layout settings

# Floorplan
# The pads keep release 2.0's slots and pitch, and I/O filler takes the length that the larger die
# adds to a side. Each row gives the first slot that moves along its side and the share of the added
# length that it moves by. The digitizer pads thus keep their places from the north-west corner,
# and the stream group and core_clk stay centred.
source [file join [file dirname [file normalize [info script]]] .. lp settings.tcl]
set pad_pitch [expr {($lp_die_size - 2.0 * ($bond_pad_size + $seal_ring_allowance + $corner_size)) / $slots_per_side}]
set pad_stretch {
  west  4 1.0
  north 0 0.0
  east  0 0.5
  south 0 0.5
}

# Macros
# The two sum columns stand a face channel apart, so that the adders writing both banks can sit
# between them.
set sum_column_channel $macro_face_channel

# Placement
set slack_target -0.34
