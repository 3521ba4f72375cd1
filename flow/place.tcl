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

# Time the stream clocks through their cells
# sout is the str_clk register and its pad, so under ideal clocks it would lead the stream data by
# the very delays that it is meant to match. Both stream clocks are propagated from the launch mux
# on, and their master stays ideal like every clock whose tree is not built yet. The path up to the
# mux is shared by the data and sout, so it drops out of their comparison.
set_propagated_clock [get_clocks $propagated_clocks]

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

# Buffer the forwarded clock at its register
# The wire from the str_clk register to its pad is the source of sout, so repairs take it for a
# clock net and leave it alone. Unbuffered, with a scan hop on it, it let str_clk rise at its pad
# about 2 ns after the stream data, against a budget of 1 ns. The pad is dont_touch, which is
# lifted for this insertion alone.
set block [ord::get_db_block]
set clock_pad [$block findInst $forwarded_clock_pad]
set clock_register [[net_driver [[$clock_pad findITerm c2p] getNet]] getInst]
lassign [inst_center $clock_register] x y
$clock_pad setDoNotTouch 0
insert_buffer -buffer_cell $forwarded_clock_buffer -load_pins [get_pins $forwarded_clock_pad/c2p] \
  -location [list [microns $x] [microns $y]] -buffer_name str_clk_pad_buffer -net_name str_clk_pad
$clock_pad setDoNotTouch 1
puts "place: [$clock_register getName] drives $forwarded_clock_pad through $forwarded_clock_buffer"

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
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 3 \
  > [file join $::env(BBM_OUT) place_hold_paths.txt]
report_tns -digits 3
report_worst_slack -max -digits 3

# Write the worst slack of each path group
# Hold is listed for the record only, because the tree and hold repair come later.
set summary [open [file join $::env(BBM_OUT) slack.txt] w]
puts $summary [format "%-14s %10s %10s  %s" group setup_ns hold_ns "worst setup endpoint"]
foreach group [sta::path_group_names] {
  set setup_paths [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]
  if {[llength $setup_paths] == 0} {
    continue
  }
  set setup [get_property [lindex $setup_paths 0] slack]
  set endpoint [get_full_name [get_property [lindex $setup_paths 0] endpoint]]
  set hold_paths [find_timing_paths -path_delay min -path_group [list $group] -group_path_count 1]
  set hold -
  if {[llength $hold_paths]} {
    set hold [format %.3f [get_property [lindex $hold_paths 0] slack]]
  }
  puts $summary [format "%-14s %10.3f %10s  %s" [string map {" " _} $group] $setup $hold $endpoint]
}
close $summary
set summary [open [file join $::env(BBM_OUT) slack.txt]]
puts -nonewline [read $summary]
close $summary

set worst [expr {[sta::worst_slack_cmd max] * 1e9}]
set verdict [expr {$worst >= $slack_target ? "met" : "missed"}]
puts [format "place: worst slack %.3f ns at the slow corner, target %.3f ns %s" $worst $slack_target $verdict]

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
