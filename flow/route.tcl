# Chip routing

source [file join [file dirname [file normalize [info script]]] common.tcl]
foreach name {BBM_IN BBM_SDC BBM_SHIFT_SDC} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set start_time [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::start_time}] s"
}

# Load the design with the views of both corners
# The memories have no fast view at -40 C, so theirs at -55 C stands in.
set fast_names {
  stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C
  io_slow_1p08V_3p0V_125C io_fast_1p32V_3p6V_m40C
  bist_slow_1p08V_125C bist_fast_1p32V_m55C
}
set fast_libs [lmap lib $slow_libs { string map $fast_names $lib }]
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
set input $::env(BBM_IN)
if {[file isdirectory $input]} {
  set input [file join $input cts.odb]
}
read_db $input
set scene_names {}

# Time both modes at both corners
# Scan shift clocks every register from tck through the test clock muxes, so the crossings that
# func leaves untimed meet in one clock there and need hold of their own.
set ::clock_tree_built 1
read_sdc -mode func $::env(BBM_SDC)
read_sdc -mode shift $::env(BBM_SHIFT_SDC)
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
  foreach {corner libs} [list slow $slow_libs fast $fast_libs] {
    if {[lsearch -exact $scene_names ${mode}_$corner] < 0} {
      define_scene ${mode}_$corner -mode $mode -liberty $libs
      lappend scene_names ${mode}_$corner
    }
  }
}
set_mode func
set_wire_values

# Worst slacks of both modes at both corners
proc slack_line {} {
  return [join [lmap scene $::scene_names {
    format "%s setup %.3f hold %.3f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]
  }] ", "]
}

# Count the gcell edges over their capacity
# The adjusted capacity is a margin of our own, so only edges short of real tracks stop the stage.
proc route_globally {args} {
  with_output_to_variable text { global_route {*}$args }
  puts -nonewline $text
  set adjusted 0
  regexp {(\d+) gcell edges exceed the adjusted capacity} $text -> adjusted
  set short 0
  foreach {match count} [regexp -all -inline {(\d+) edges short of tracks} $text] {
    set short $count
  }
  if {$adjusted > 0 && $short == 0 && ![string match "*all have free tracks*" $text]} {
    set short $adjusted
  }
  return [list $adjusted $short]
}

# Route globally
# Metal2 and Metal3 keep most of their tracks for the ways into pins, so the global routes go up
# early. TopMetal2 carries power alone.
set_routing_layers -signal $signal_layers
set layer_adjustments {
  Metal2 0.65
  Metal3 0.5
  Metal4 0.15
  Metal5 0.15
  TopMetal1 0.15
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report [file join $::env(BBM_OUT) congestion.rpt]
lassign [route_globally -allow_congestion -congestion_report_file $congestion_report -verbose] adjusted overflow
estimate_parasitics -global_routing
puts "route: global route with $overflow edges short of tracks and $adjusted over the adjusted capacity at [elapsed], [slack_line]"

# Repair on global routes
# Extraction reads more load than the global routes, which left a memory output over its 0.06 pF
# limit, so loads keep a margin here.
set hold_margin 0.1
set cap_margin 25
repair_design -cap_margin $cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
lassign [route_globally -end_incremental] adjusted overflow
estimate_parasitics -global_routing
puts "route: repaired on global routes at [elapsed], $overflow edges short of tracks and $adjusted over the adjusted capacity, [slack_line]"

# Protect the gates from long wires
set diode_cell sg13g2_antennanp
set antenna_margin 30
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement
set antennas [check_antennas]
puts "route: $antennas antenna violations left on global routes at [elapsed]"
write_stage groute

# Route in detail only a clean and timed global route
# Repairs cost most after detailed routing, so a global route that is short of tracks or late
# stops the stage here.
set setup_floor -0.1
set hold_floor -0.05
if {$overflow > 0} {
  error "route: global route left $overflow edges short of tracks, see $congestion_report"
}
if {[worst_slack -max] < $setup_floor || [worst_slack -min] < $hold_floor} {
  error "route: timing on global routes is too far off to route in detail, [slack_line]"
}
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc [file join $::env(BBM_OUT) route_drc.rpt] -verbose 1
puts "route: detailed route with [detailed_route_num_drvs] violations at [elapsed]"

# Repair hold on extracted wires
# The margin that the memories' inputs need shrinks from the global routes to the extracted ones,
# so the routed design is padded to it again. Limits are left alone: the output pads break their
# own slew limit with the board load, which no cell mends.
set rules [file join $pdk_root ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
repair_routed_timing -hold_margin $hold_margin -skip_design -extract_args [list -ext_model_file $rules]
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file [file join $::env(BBM_OUT) antenna.rpt]]
puts "route: repaired on extracted wires with $violations violations and $antennas antenna violations at [elapsed], [slack_line]"

write_stage route
puts "route: done in [elapsed]"
