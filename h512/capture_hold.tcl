# Capture hold of the routed derivative

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
foreach name {BBM_IN BBM_SDC BBM_SHIFT_SDC BBM_CAPTURE_SDC} {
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
read_db $::env(BBM_IN)
set scene_names {}

# Time the three modes at both corners
set ::clock_tree_built 1
read_sdc -mode func $::env(BBM_SDC)
read_sdc -mode shift $::env(BBM_SHIFT_SDC)
read_sdc -mode capture $::env(BBM_CAPTURE_SDC)
foreach mode {func shift capture} {
  set_mode $mode
  set_propagated_clock [all_clocks]
  foreach {corner libs} [list slow $slow_libs fast $fast_libs] {
    define_scene ${mode}_$corner -mode $mode -liberty $libs
    lappend scene_names ${mode}_$corner
  }
}

# Ask capture hold of the inputs for the fill's share
# In capture tck reaches the input registers through the delay cells that level the dco and sclk
# branches with the core registers and through their trees, over 5 ns, while the inputs arrive 5 ns
# after the tck edge over a pad alone. The grounded fill of the stream slows that clock path and took
# 0.135 ns of capture hold at slow from the digitizer inputs on the first layout with the reset
# mends, so this session times those inputs 0.2 ns earlier. The handed-off constraints keep the
# tester's budget.
set fill_allowance 0.2
set_mode capture
set_input_delay -clock tck -min [expr {5.0 - $fill_allowance}] [get_ports {dig_data[*] dig_mark spi_mosi spi_cs_n}]
set_mode func
set_wire_values

# Worst slacks of the three modes at both corners
proc slack_line {} {
  return [join [lmap scene $::scene_names {
    format "%s setup %.3f hold %.3f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]
  }] ", "]
}

# Mend hold on the routed chip, and setup to a wider margin
# The layout reads the kit's standard-cell Liberty, and sign-off the platform's older revision, which
# is faster on long logic paths. With the recovery stage's setup margin of 0.2 ns the worst path
# with the kit's Liberty read +0.284 ns at slow against sign-off's +0.391 ns, more than the 80 ps
# that the hand-off allows, so setup is repaired here to 0.35 ns.
set setup_margin 0.35
set hold_margin 0.1
set rules [file join $pdk_root ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
set_routing_layers -signal $signal_layers
set area_before [sta::format_area [rsz::design_area] 0]
puts "capture hold: before, [slack_line], cell area $area_before um2"
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_design \
  -extract_args [list -ext_model_file $rules]
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file [file join $::env(BBM_OUT) antenna.rpt]]
puts "capture hold: after, [slack_line], cell area [sta::format_area [rsz::design_area] 0] um2, $violations violations and $antennas antenna violations at [elapsed]"

write_stage capture_hold
puts "capture hold: done in [elapsed]"
