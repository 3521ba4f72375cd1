# Chip floorplan of release 1.2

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

# Take the outline of the earlier releases
source [file join $flow_dir .. lp settings.tcl]
lassign $lp_core_box core_x core_y core_right core_top
set die_size $lp_die_size
set ring_offset [expr {$bond_pad_size + $seal_ring_allowance}]
set slot_pitch [expr {($die_size - 2.0 * ($ring_offset + $corner_size)) / $slots_per_side}]
puts [format "floorplan: core %.2f x %.2f um at (%.2f, %.2f), die %.0f x %.0f um, as in release 1.1" \
  [expr {$core_right - $core_x}] [expr {$core_top - $core_y}] $core_x $core_y $die_size $die_size]

# Make the die and the rows
initialize_floorplan -site $core_site \
  -die_area [list 0 0 $die_size $die_size] \
  -core_area [list $core_x $core_y $core_right $core_top]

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
set keepout_box $lp_keepout_box
create_blockage -region $keepout_box
foreach layer $all_signal_layers {
  create_obstruction -region $keepout_box -layer $layer -except_pg
}

# Swap in the scan flops
source [file join $flow_dir scan.tcl]
swap_scan_flops

# Drive the test enable of every leaf gate from scan_en
# Synthesis ties the test enable low. On the pad's net, the leaf gates join the scan enable tree that
# the chains' stitching builds, so that scan shift clocks every register.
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
