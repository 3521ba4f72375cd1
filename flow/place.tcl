# Chip placement

source [file join [file dirname [file normalize [info script]]] common.tcl]
foreach name {BBM_IN BBM_SDC} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set start_time [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::start_time}] s"
}

# Load the floorplan
read_timing_views
set input $::env(BBM_IN)
if {[file isdirectory $input]} {
  set input [file join $input floorplan.odb]
}
read_db $input
read_sdc $::env(BBM_SDC)
set_wire_values
set_routing_layers -signal $signal_layers

# Place globally for timing
global_placement -timing_driven -density $place_density -random_seed $place_seed
puts "place: global placement done at [elapsed]"

# Stitch the scan chains
source [file join $flow_dir scan.tcl]
stitch_scan_chains
global_connect
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
puts "place: chains stitched and placed at [elapsed]"

# Repair loads and slews
estimate_parasitics -placement
repair_design
if {$place_repair_timing} {
  repair_timing -setup
}
puts "place: repair done at [elapsed]"

# Legalize
global_connect
detailed_placement
check_placement -verbose
puts "place: detailed placement done at [elapsed]"

# Report the slow corner
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 3 \
  > [file join $::env(BBM_OUT) place_paths.txt]
report_tns -digits 3
report_worst_slack -max -digits 3
set worst [sta::worst_slack_cmd max]
puts [format "place: worst slack %.3f ns at the slow corner, target %.3f ns" [expr {$worst * 1e9}] $slack_target]

# Estimate the static drop of the grid
# Cell power is spread by area at the planned core power, so the figure sizes the grid and is no
# sign-off result. Each macro takes a fixed share and the pads draw nothing.
set block [ord::get_db_block]
set macros [instances_of RM_IHPSG13_*]
set cell_power [expr {($ir_power_mw - $ir_macro_mw * [llength $macros]) * 1e-3}]
set cells {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [$inst isPlaced]} {
    set cell_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    lappend cells $inst $cell_area
    set area [expr {$area + $cell_area}]
  } elseif {[string match PAD* [$master getType]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}
foreach {inst cell_area} $cells {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$cell_power * $cell_area / $area}]
}
foreach inst $macros {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ir_macro_mw * 1e-3}]
}
set_pdnsim_net_voltage -net VDD -voltage $ir_supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
puts [format "place: drop estimate at %.0f mW, limit %.1f%% of %.2f V" $ir_power_mw $ir_drop_limit_pct $ir_supply_volts]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file [file join $::env(BBM_OUT) $net.voltage.csv]
}

write_stage place
puts "place: done in [elapsed]"
