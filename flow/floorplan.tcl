# Chip floorplan

source [file join [file dirname [file normalize [info script]]] common.tcl]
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
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists swap_to($name)]} {
    set master [$db findMaster $swap_to($name)]
    incr flop_count
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  switch -glob -- [$master getType] {
    BLOCK* {
      set macro_area [expr {$macro_area + $area}]
    }
    CORE* {
      set cell_area [expr {$cell_area + $area}]
      incr cell_count
    }
  }
}

# Size the core for the starting utilization
set site [find_site $core_site]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set keepout_area [expr {$keepout_size * $keepout_size}]
set needed [expr {($cell_area + $macro_area) / ($target_utilization / 100.0) + $keepout_area}]
set core_sites [expr {int(ceil(sqrt($needed) / $site_width))}]
set core_rows [expr {int(ceil(sqrt($needed) / $row_height))}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

# Size the die for the core and the pad slots
# The pad rows sit a bond pad and the seal ring allowance inside the die edge.
set ring_offset [expr {$bond_pad_size + $seal_ring_allowance}]
set slot_pitch_min [expr {$pad_width + $pad_gap_min}]
set die_for_core [expr {max($core_width, $core_height) + 2.0 * ($ring_offset + $pad_depth + $core_gap_min)}]
set die_for_pads [expr {2.0 * ($ring_offset + $corner_size) + $slots_per_side * $slot_pitch_min}]
set slot_pitch [expr {ceil((max($die_for_core, $die_for_pads) - 2.0 * ($ring_offset + $corner_size)) / $slots_per_side)}]
set die_size [expr {2.0 * ($ring_offset + $corner_size) + $slots_per_side * $slot_pitch}]

# Centre the core on the track grid
set core_x [expr {$core_grid * round(($die_size - $core_width) / 2.0 / $core_grid)}]
set core_y [expr {$row_height * round(($die_size - $core_height) / 2.0 / $row_height)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout_area)}]

# Print the figures
puts [format "floorplan: %d cells %.0f um2 (%d flops as scan flops), macros %.0f um2" \
  $cell_count $cell_area $flop_count $macro_area]
puts [format "floorplan: core %.2f x %.2f um at (%.2f, %.2f), die %.0f x %.0f um, slot pitch %.0f um" \
  $core_width $core_height $core_x $core_y $die_size $die_size $slot_pitch]
puts [format "floorplan: pad rows %.0f um inside the die edge (bond pad %.0f um, seal ring %.0f um)" \
  $ring_offset $bond_pad_size $seal_ring_allowance]
puts [format "floorplan: keep-out %.0f x %.0f um, starting utilization %.2f%% (target %.1f%%)" \
  $keepout_size $keepout_size $utilization $target_utilization]
if {$die_for_pads > $die_for_core} {
  puts "floorplan: die set by the pad slots"
}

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
source [file join $flow_dir pads.tcl]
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
# The arrays have a third supply pin, VDDARRAY!, that must be on VDD like VDD!.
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
