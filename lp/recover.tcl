# Power recovery of the routed chip of release 1.2

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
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
  set input [file join $input route.odb]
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

# Give spare setup slack to power
# Cells on paths with slack are sized down and the changed nets routed again. The slow corner
# keeps a setup margin for the coupling of the fill to come, which took 0.05 ns in release 1.1, and
# hold keeps the margin of the routing stage.
set setup_margin 0.2
set hold_margin 0.1
set rules [file join $pdk_root ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
set_routing_layers -signal $signal_layers
set area_before [sta::format_area [rsz::design_area] 0]
puts "recover: before, [slack_line], cell area $area_before um2"
repair_routed_timing -recover -setup_margin $setup_margin -hold_margin $hold_margin -skip_design \
  -extract_args [list -ext_model_file $rules]
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file [file join $::env(BBM_OUT) antenna.rpt]]
puts "recover: after, [slack_line], cell area [sta::format_area [rsz::design_area] 0] um2, $violations violations and $antennas antenna violations at [elapsed]"

write_stage recover
puts "recover: done in [elapsed]"
