# Pad ring

# Slots count from the south end of the west and east sides and from the
# west end of the north and south sides. Signal pads are netlist instances.
# Supply pads are added here. Empty slots are spares and get I/O fillers.
set pad_order {
  west   0  u_pad_vdd_west       sg13g2_IOPadVdd
  west   1  u_pad_vss_west       sg13g2_IOPadVss
  west   2  u_pad_iovdd_west     sg13g2_IOPadIOVdd
  west   3  u_pad_iovss_west     sg13g2_IOPadIOVss
  west   4  u_pad_dig_data_0     sg13g2_IOPadIn
  west   5  u_pad_dig_data_1     sg13g2_IOPadIn
  west   6  u_pad_dig_data_2     sg13g2_IOPadIn
  west   7  u_pad_dig_data_3     sg13g2_IOPadIn
  west   8  u_pad_dig_data_4     sg13g2_IOPadIn
  west   9  u_pad_dig_data_5     sg13g2_IOPadIn
  west  10  u_pad_dig_data_6     sg13g2_IOPadIn
  west  11  u_pad_dig_data_7     sg13g2_IOPadIn
  west  12  u_pad_dig_data_8     sg13g2_IOPadIn
  west  13  u_pad_dig_data_9     sg13g2_IOPadIn
  west  14  u_pad_dig_data_10    sg13g2_IOPadIn
  west  15  u_pad_dig_dco        sg13g2_IOPadIn
  west  16  u_pad_dig_data_11    sg13g2_IOPadIn
  west  17  u_pad_dig_data_12    sg13g2_IOPadIn
  west  18  u_pad_dig_data_13    sg13g2_IOPadIn
  west  19  u_pad_dig_data_14    sg13g2_IOPadIn

  north  0  u_pad_dig_data_15    sg13g2_IOPadIn
  north  1  u_pad_dig_data_16    sg13g2_IOPadIn
  north  2  u_pad_dig_data_17    sg13g2_IOPadIn
  north  3  u_pad_dig_data_18    sg13g2_IOPadIn
  north  4  u_pad_dig_data_19    sg13g2_IOPadIn
  north  5  u_pad_dig_mark       sg13g2_IOPadIn
  north  6  u_pad_rst_n          sg13g2_IOPadIn
  north  7  u_pad_test_mode      sg13g2_IOPadIn
  north  8  u_pad_scan_en        sg13g2_IOPadIn
  north  9  u_pad_tck            sg13g2_IOPadIn
  north 10  u_pad_vdd_north      sg13g2_IOPadVdd
  north 11  u_pad_vss_north      sg13g2_IOPadVss
  north 12  u_pad_scan_in_0      sg13g2_IOPadIn
  north 13  u_pad_scan_in_1      sg13g2_IOPadIn
  north 14  u_pad_scan_in_2      sg13g2_IOPadIn
  north 15  u_pad_scan_out_0     sg13g2_IOPadOut16mA
  north 16  u_pad_scan_out_1     sg13g2_IOPadOut16mA
  north 17  u_pad_scan_out_2     sg13g2_IOPadOut16mA

  east   1  u_pad_iovss_east_0   sg13g2_IOPadIOVss
  east   2  u_pad_iovdd_east_0   sg13g2_IOPadIOVdd
  east   3  u_pad_str_data_0     sg13g2_IOPadOut16mA
  east   4  u_pad_str_data_1     sg13g2_IOPadOut16mA
  east   5  u_pad_str_data_2     sg13g2_IOPadOut16mA
  east   6  u_pad_str_data_3     sg13g2_IOPadOut16mA
  east   7  u_pad_str_data_4     sg13g2_IOPadOut16mA
  east   8  u_pad_str_data_5     sg13g2_IOPadOut16mA
  east   9  u_pad_str_data_6     sg13g2_IOPadOut16mA
  east  10  u_pad_str_data_7     sg13g2_IOPadOut16mA
  east  11  u_pad_str_frame      sg13g2_IOPadOut16mA
  east  12  u_pad_str_clk        sg13g2_IOPadOut16mA
  east  13  u_pad_iovdd_east_1   sg13g2_IOPadIOVdd
  east  14  u_pad_iovss_east_1   sg13g2_IOPadIOVss
  east  15  u_pad_spi_miso       sg13g2_IOPadOut16mA
  east  16  u_pad_spi_mosi       sg13g2_IOPadIn
  east  17  u_pad_spi_cs_n       sg13g2_IOPadIn
  east  18  u_pad_spi_sclk       sg13g2_IOPadIn

  south  6  u_pad_iovdd_south    sg13g2_IOPadIOVdd
  south  8  u_pad_vss_south_0    sg13g2_IOPadVss
  south  9  u_pad_vdd_south_0    sg13g2_IOPadVdd
  south 10  u_pad_core_clk       sg13g2_IOPadIn
  south 11  u_pad_vdd_south_1    sg13g2_IOPadVdd
  south 12  u_pad_vss_south_1    sg13g2_IOPadVss
  south 14  u_pad_iovss_south    sg13g2_IOPadIOVss
}
set pad_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

set supply_pad_nets {
  sg13g2_IOPadVdd VDD
  sg13g2_IOPadVss VSS
  sg13g2_IOPadIOVdd IOVDD
  sg13g2_IOPadIOVss IOVSS
}

# Make the pad rows at the die edge
# The platform's pad view has no sites of its own, so the rows get sites of the pad sizes.
make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name pad_corner_site -width $corner_size -height $corner_size
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site pad_corner_site -offset $ring_offset

# Place the pads in their slots
set pad_block [ord::get_db_block]
set pad_rows {west IO_WEST north IO_NORTH east IO_EAST south IO_SOUTH}
array set row_of $pad_rows
set placed_pads {}
foreach {side slot name master} $pad_order {
  if {$slot < 0 || $slot >= $slots_per_side} {
    error "pad $name: slot $slot outside 0 to [expr {$slots_per_side - 1}]"
  }
  set location [expr {$ring_offset + $corner_size + $slot * $slot_pitch + ($slot_pitch - $pad_width) / 2.0}]
  set inst [$pad_block findInst $name]
  if {$inst eq "NULL"} {
    if {![dict exists $supply_pad_nets $master]} {
      error "signal pad $name is not in the netlist"
    }
    place_pad -master $master -row $row_of($side) -location $location $name
  } else {
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} {
      error "pad $name is $actual in the netlist, the table says $master"
    }
    place_pad -row $row_of($side) -location $location $name
  }
  lappend placed_pads $name
}

# Check that every pad of the netlist has a slot
foreach inst [instances_of sg13g2_IOPad*] {
  if {[lsearch -exact $placed_pads [$inst getName]] < 0} {
    error "pad [$inst getName] has no slot in the pad table"
  }
}
puts "pads: placed [llength $placed_pads] pads in [expr {4 * $slots_per_side}] slots"

# Fill the ring
place_corners sg13g2_Corner
foreach {side row} $pad_rows {
  place_io_fill -row $row {*}$pad_fillers
}

# Put a bond pad outside every pad
# The offset is in the pad's own frame, whose bond edge lies at y = 0. The bond pads of signal pads
# join their port nets here, and those of supply pads join their supplies with the global connections.
set pad_insts [instances_of sg13g2_IOPad*]
place_bondpad -bond $bond_pad_master -offset [list [expr {($pad_width - $bond_pad_size) / 2.0}] -$bond_pad_size] \
  [lmap inst $pad_insts {$inst getName}]
foreach inst $pad_insts {
  set bond [$pad_block findInst "IO_BOND_[$inst getName]"]
  if {$bond eq "NULL"} {
    error "pads: [$inst getName] has no bond pad"
  }
  set bond_pad([$inst getName]) $bond
}
puts "pads: placed [array size bond_pad] bond pads"
remove_io_rows

# Pin each port on its bond pad
# The bond pad terminals that place_bondpad makes lie on TopMetal2, which carries power alone, so
# they are replaced by pins on the top signal layer.
proc pin_on_pad {bterm iterm layer_name} {
  set bpin [odb::dbBPin_create $bterm]
  set pinned 0
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer box
    if {[$layer getName] eq $layer_name} {
      odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr pinned
    }
  }
  if {!$pinned} {
    error "pads: [[$iterm getInst] getName] has no $layer_name shape on [[$iterm getMTerm] getName]"
  }
  $bpin setPlacementStatus FIRM
}

set pinned_ports 0
foreach bterm [$pad_block getBTerms] {
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set net [$bterm getNet]
  set pad_pin NULL
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad" && [string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      set pad_pin $iterm
    }
  }
  if {$pad_pin eq "NULL"} {
    error "pads: port [$bterm getName] reaches no pad"
  }
  set bond_pin [$bond_pad([[$pad_pin getInst] getName]) findITerm pad]
  if {[$bond_pin getNet] ne $net} {
    error "pads: the bond pad of [[$pad_pin getInst] getName] is not on [$net getName]"
  }
  pin_on_pad $bterm $bond_pin $signal_layer_top
  incr pinned_ports

  # Keep the bond side wire and the pad as they are, or repairs buffer the board load
  $net setDoNotTouch 1
  [$pad_pin getInst] setDoNotTouch 1
}
puts "pads: pinned $pinned_ports ports on their bond pads"
