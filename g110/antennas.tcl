# Antenna repair on the routed chip
# The recovery stage's router repairs antennas on the nets that it routes, but leaves them on nets
# kept from repair, such as the tie nets of the spare flip-flops, and reports them. Here such
# nets get metal bridges on their detailed routes, the one repair allowed on a kept net, and the
# stage fails on any antenna or routing violation that is left.

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
read_timing_views
read_db $::env(BBM_IN)
set_wire_values
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $signal_layers

set before [check_antennas]
puts "antennas: $before antenna violations on the routed chip"
if {$before > 0} {
  repair_antennas sg13g2_antennanp -jumper_only
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [file join $::env(BBM_OUT) route_drc.rpt] -verbose 1
  set violations [detailed_route_num_drvs]
  set after [check_antennas -report_file [file join $::env(BBM_OUT) antenna.rpt]]
  puts "antennas: after, $after antenna violations and $violations routing violations"
  if {$after > 0 || $violations > 0} {
    error "antennas: $after antenna violations and $violations routing violations left"
  }
} else {
  # Nothing to bridge: the routes stay as the recovery stage left them, and the final stage
  # judges them with the router's own check
  puts "antennas: nothing to repair, routes unchanged"
}
write_stage antennas
