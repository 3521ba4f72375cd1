# Chip floorplan of the derivative

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
foreach name {BBM_NETLIST BBM_SDC} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set start_time [clock seconds]

# Read the netlist
read_physical_views
read_timing_views
read_verilog $::env(BBM_NETLIST)
link_design $design_top
read_sdc $::env(BBM_SDC)
set_wire_values
set block [ord::get_db_block]
set db [ord::get_db]

# Sum the cell area with scan flops in
array set swap_to $scan_swaps
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists swap_to([$master getName])]} {
    set master [$db findMaster $swap_to([$master getName])]
    incr flop_count
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  switch -glob -- [$master getType] {
    BLOCK* {
      set macro_area [expr {$macro_area + $area}]
      incr macro_count
    }
    CORE* {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
}

# Size a square core for the starting utilization, as release 1.0 does
set site [find_site $core_site]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set keepout_area [expr {$keepout_size * $keepout_size}]
set needed [expr {($cell_area + $macro_area) / ($target_utilization / 100.0) + $keepout_area}]
set core_width [expr {ceil(sqrt($needed) / $site_width) * $site_width}]
set core_height [expr {ceil(sqrt($needed) / $row_height) * $row_height}]

# Size the die for the core with the ring allowances of release 2.0
# The die is no longer set by the pad slots. It is rounded up to an even micron, so that half of the
# length added to a side stays on the I/O fillers' grid.
set ring_offset [expr {$bond_pad_size + $seal_ring_allowance}]
set die_for_core [expr {max($core_width, $core_height) + 2.0 * ($ring_offset + $pad_depth + $core_gap_min)}]
set die_size [expr {2.0 * ceil($die_for_core / 2.0)}]
set slot_pitch $pad_pitch

# Centre the core on the track grid
set core_x [expr {$core_grid * round(($die_size - $core_width) / 2.0 / $core_grid)}]
set core_y [expr {$row_height * round(($die_size - $core_height) / 2.0 / $row_height)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout_area)}]

# Print the figures
puts [format "floorplan: %d cells %.0f um2 (%d flops as scan flops), %d macros %.0f um2" \
  $cell_count $cell_area $flop_count $macro_count $macro_area]
puts [format "floorplan: core %.2f x %.2f um at (%.2f, %.2f), die %.0f x %.0f um (%.0f um2)" \
  $core_width $core_height $core_x $core_y $die_size $die_size [expr {$die_size * $die_size}]]
puts [format "floorplan: pads at %.0f um pitch, %.0f um of I/O filler added to each side" \
  $pad_pitch [expr {$die_size - 2.0 * ($ring_offset + $corner_size) - $slots_per_side * $pad_pitch}]]
puts [format "floorplan: keep-out %.0f x %.0f um, starting utilization %.2f%% (target %.1f%%)" \
  $keepout_size $keepout_size $utilization $target_utilization]

# Make the die and the rows
initialize_floorplan -site $core_site \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Make tracks on the cells' grid
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# Place the pad ring and the macros
source [file join $flow_dir .. h512 pads.tcl]
source [file join $flow_dir macros.tcl]

# Block the keep-out
set keepout_box [list $core_x $core_y [expr {$core_x + $keepout_size}] [expr {$core_y + $keepout_size}]]
create_blockage -region $keepout_box
foreach layer $all_signal_layers {
  create_obstruction -region $keepout_box -layer $layer -except_pg
}

# Swap in the scan flops
source [file join $flow_dir scan.tcl]
swap_scan_flops

# Drive the test enable of every leaf gate from scan_en
# Synthesis ties the test enable low. The regional gates, which take scan_en in the RTL, keep it.
set scan_en_net [[[$block findInst $scan_enable_pad] findITerm p2c] getNet]
set leaf_gates 0
foreach gate [instances_of $leaf_gate_master] {
  if {[string match $leaf_gate_pattern [$gate getName]]} {
    continue
  }
  set enable [$gate findITerm SCE]
  set tie [$enable getNet]
  $enable disconnect
  $enable connect $scan_en_net
  if {$tie ne "NULL"} {
    release_tie $tie
  }
  incr leaf_gates
}
puts "floorplan: $leaf_gates leaf gates take scan_en at their test enable"

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Join the bond pads of the supply pads to their supplies
foreach {side slot name master} $pad_order {
  if {[dict exists $supply_pad_nets $master]} {
    add_global_connection -net [dict get $supply_pad_nets $master] \
      -inst_pattern "^[$bond_pad($name) getName]\$" -pin_pattern {^pad$}
  }
}
global_connect

# Check the supply pins of the macros
foreach inst [instances_of RM_IHPSG13_*] {
  foreach {pin net_name} {VDD! VDD VDDARRAY! VDD VSS! VSS} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
      error "floorplan: [$inst getName]/$pin is not on $net_name"
    }
  }
}

# Build the power grid
source [file join $flow_dir pdn.tcl]

write_stage floorplan
puts "floorplan: done in [expr {[clock seconds] - $start_time}] s"
