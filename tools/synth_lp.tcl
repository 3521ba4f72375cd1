# Synthesis of the chip with clock gates

set out_dir $::env(BBM_OUT)
set top $::env(BBM_TOP)
set_thread_count $::env(BBM_THREADS)
puts "synth: $top into $out_dir"

# Read cells, pads and memories
foreach lib $::env(BBM_LIBS) {
  read_liberty $lib
}
foreach lef $::env(BBM_LEFS) {
  read_lef $lef
}

# Bar pads, scan flops and cells that are not for logic
# Scan flops are swapped in after the floorplan. The inferred gates are the scan gate, whose test
# enable layout ties to scan_en.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dlygate* sg13g2_sighold
              sg13g2_antennanp sg13g2_ebufn* sg13g2_einvn* sg13g2_dfrbp_2}

# Keep registers as the RTL writes them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate the core clock's registers that hold
# Only units on the core clock are named, so the dco, sclk and launch registers keep their trees.
# Layout regroups each enable's registers into gates of at most eight by place.
set lp_gated_units {peak_fit divider deconv correlator accumulator regfile host_bridge snapshot run_control stream_tx}
set lp_gated [lmap unit $lp_gated_units { string cat u_core.u_ $unit .* }]
set lp_launch {u_core.u_stream_tx.str_data* u_core.u_stream_tx.str_frame u_core.u_stream_tx.str_clk}
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8 -except $lp_launch {*}$lp_gated

# Estimate the layout
# The pads drive the ports, so layout adds no port buffers. Paths are built for a late derate 5%
# above the one in the constraints, which leaves room for what placement and the tree lose.
set_layout_estimate -no_port_buffers -figures {derate 0.05}

# Read the RTL
set list [open $::env(BBM_FILES)]
set files [split [string trim [read $list]] "\n"]
close $list
read_rtl -top $top {*}$files
link_design $top

# Read the constraints
read_sdc $::env(BBM_SDC)

# Time the chip reset and the test straps
# Untimed, they make the reset synchronizers' outputs unknown clears, and no register behind them
# gets a gate. rst_n is released through the synchronizers and the straps are static, so a delay at
# the clock edge stands for them in synthesis alone.
set_input_delay 0 -clock core [get_ports {rst_n test_mode scan_en}]

# Leave the stream outputs to layout
# Synthesis takes the forwarded clock as ideal and so leaves out its register and pad delay, which
# the stream data share. Sign-off times these outputs with the clock propagated to str_clk.
set_false_path -to [get_ports {str_data[*] str_frame}]

# Keep the pads, the clock cells and the scan output gates as instantiated
# The scan input pads drive nothing, the always-on clock gate has a constant enable and the scan
# output gates see a constant until the chains are stitched, so synthesis would fold them away.
set_dont_touch [get_cells {u_pad_* *_clock_mux?u_cell *_clock_mux?u_hold *u_gate_*?u_cell u_scan_out_gate_*}]

# Build
synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# Report cells, area and slack
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_check_types > $out_dir/checks.txt
report_checks -path_count 4 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt

set all_cells [get_cells *]
set buffers [get_cells -filter "is_buffer == true" *]
set area 0.0
foreach cell $all_cells {
  set area [expr {$area + [get_property $cell area]}]
}
set summary [open $out_dir/summary.txt w]
puts $summary "cells [llength $all_cells]"
puts $summary "buffers [llength $buffers]"
puts $summary "cells_without_buffers [expr {[llength $all_cells] - [llength $buffers]}]"
puts $summary "area_um2 [format %.0f $area]"
puts $summary "clock_gates [llength [get_cells -filter "ref_name == sg13g2_slgcp_1" *]]"

# Worst setup slack of each clock and of the outputs, by ideal clocks
foreach clock [all_clocks] {
  set name [get_name $clock]
  set slack 1e30
  foreach pin [concat [all_registers -clock $name -data_pins] [all_registers -clock $name -async_pins]] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  if {$slack < 1e29} {
    puts $summary "ideal_slack_ns $name [format %.3f $slack]"
  }
}
set slack 1e30
foreach port [all_outputs] {
  set slack [expr {min($slack, [get_property $port slack_max])}]
}
puts $summary "ideal_slack_ns outputs [format %.3f $slack]"
close $summary
set summary [open $out_dir/summary.txt]
puts [read $summary]
close $summary

# Write the netlist and the register record
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
