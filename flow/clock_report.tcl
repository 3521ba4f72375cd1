# Clock report of one corner

source [file join [file dirname [file normalize [info script]]] common.tcl]
foreach name {BBM_IN BBM_SDC BBM_CORNER} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set corner $::env(BBM_CORNER)
set start_time [clock seconds]

# Drop the last report of this corner, so that a failed run leaves none behind
set text_path [file join $::env(BBM_OUT) clock_$corner.txt]
set json_path [file join $::env(BBM_OUT) clock_$corner.json]
file delete $text_path $json_path

# Read the corner
# The memories have no fast view at -40 C, so theirs at -55 C stands in. Extracted capacitance is
# scaled by the spread that sign-off gives the kit's nominal rules.
set corner_names {
  slow {}
  typ {stdcell_slow_1p08V_125C stdcell_typ_1p20V_25C io_slow_1p08V_3p0V_125C io_typ_1p2V_3p3V_25C
       bist_slow_1p08V_125C bist_typ_1p20V_25C}
  fast {stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C io_slow_1p08V_3p0V_125C io_fast_1p32V_3p6V_m40C
        bist_slow_1p08V_125C bist_fast_1p32V_m55C}
}
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
if {![dict exists $corner_names $corner]} {
  error "clock report: corner $corner is none of [dict keys $corner_names]"
}
foreach lib $slow_libs {
  read_liberty [string map [dict get $corner_names $corner] $lib]
}
read_db $::env(BBM_IN)
set block [ord::get_db_block]
source [file join $flow_dir scan.tcl]

# Time the clocks with the tree built
set ::clock_tree_built 1
read_sdc $::env(BBM_SDC)
set_propagated_clock [all_clocks]
set_wire_values

# Take extracted wires once routed, else estimate from the placement
# The nets from the bond pads to the pads are left out of the extraction: they join by abutment,
# so sign-off's extractor finds no wire on them, where this one counts 1.5 pF of pad metal on each.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set rules [file join $pdk_root ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
  set spef [file join $::env(BBM_OUT) clock_$corner.spef]
  extract_parasitics -ext_model_file $rules
  set inner_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![llength [$net getBTerms]]} {
      lappend inner_nets [$net getName]
    }
  }
  write_spef -nets [get_nets $inner_nets] $spef.raw
  set file [open $spef.raw]
  set text [read $file]
  close $file
  set file [open $spef w]
  puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get $capacitance_scale $corner] PF"] $text]
  close $file
  file delete $spef.raw
  read_spef $spef
  set wires "extracted ([file tail $rules], capacitance x[dict get $capacitance_scale $corner], pad nets bare)"
} else {
  estimate_parasitics -placement
  set wires "estimated from the placement"
}

# Walk a clock net down through buffers and inverters to its sinks
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set out [[$inst findITerm [expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]] getNet]
      if {$out ne "NULL"} {
        lappend sinks {*}[clock_sinks $out]
      }
      continue
    }
    lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
  }
  return $sinks
}

# Walk a clock net through buffers, inverters and clock gates to its registers
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set out {}
    if {[string match sg13g2_buf_* $master]} {
      set out X
    } elseif {[string match sg13g2_inv_* $master]} {
      set out Y
    } elseif {[string match sg13g2_*lgcp_* $master] && $pin eq "CLK"} {
      set out GCLK
    }
    if {$out ne {}} {
      set next [[$inst findITerm $out] getNet]
      if {$next ne "NULL"} {
        lappend sinks {*}[register_sinks $next]
      }
    } elseif {![$inst isBlock] && [[$inst getMaster] isSequential]} {
      lappend sinks "[$inst getName]/$pin"
    }
  }
  return $sinks
}

# Find the one cell of a unit by its master
proc unit_instance {unit master} {
  set found {}
  foreach inst [instances_of $master] {
    if {[string match "*.${unit}.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "clock report: expected one $master in $unit, found [llength $found]"
  }
  return [lindex $found 0]
}

proc is_macro_pin {pin} {
  return [[$::block findInst [lindex [split $pin /] 0]] isBlock]
}

# Latency of the active edge at a pin, midway between early and late
# The active edge is the rise at the pin, from either edge of the clock at its source.
proc latency {pin clock} {
  with_output_to_variable text {report_arrival -digits 6 [get_pins $pin]}
  set waveform [lmap time [[lindex [get_clocks $clock] 0] waveform] { sta::time_sta_ui $time }]
  set number {(-?[0-9.]+(?:e-?[0-9]+)?)}
  foreach {mark edge_time} [list {\^} [lindex $waveform 0] v [lindex $waveform 1]] {
    if {[regexp "\\($clock $mark\\) r $number:$number" $text -> early late]} {
      return [expr {($early + $late) / 2.0 - $edge_time}]
    }
  }
  return {}
}

proc latencies {pins clock} {
  set found {}
  foreach pin $pins {
    set time [latency $pin $clock]
    if {$time ne {}} {
      dict set found $pin $time
    }
  }
  return $found
}

# Both transitions at an output port, midway, from the clock edge that launches each
proc port_times {port clock} {
  with_output_to_variable text {report_arrival -digits 6 [get_ports $port]}
  set waveform [lmap time [[lindex [get_clocks $clock] 0] waveform] { sta::time_sta_ui $time }]
  set number {(-?[0-9.]+(?:e-?[0-9]+)?)}
  set times {}
  foreach {mark edge_time} [list {\^} [lindex $waveform 0] v [lindex $waveform 1]] {
    foreach {transition name} {r rise f fall} {
      if {[regexp "\\($clock $mark\\)\[^\n\]* $transition $number:$number" $text -> early late]} {
        dict set times $name [expr {($early + $late) / 2.0 - $edge_time}]
      }
    }
  }
  return $times
}

# Worst slack of the checks at a pin
proc pin_slack {pin side} {
  set paths [find_timing_paths -path_delay $side -to [get_pins $pin] -group_path_count 1]
  if {![llength $paths]} {
    return {}
  }
  return [get_property [lindex $paths 0] slack]
}

# Cell that drives a net, seen back through buffers and inverters
proc net_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [net_driver $net]
    if {$net eq "NULL" || $driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return $master
    }
    set net [[$inst findITerm A] getNet]
  }
  return $master
}

# Summary of a set of latencies
proc spread {found} {
  set times [dict values $found]
  if {![llength $times]} {
    return [list 0 0.0 0.0 0.0 0.0]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] $low $mean $high [expr {$high - $low}]]
}

# Figures for the JSON file beside the text
proc json_text {text} {
  return "\"[string map [list \\ \\\\ \" \\\" \n \\n \t \\t] $text]\""
}

proc json_time {value} {
  if {$value eq {} || $value eq "-"} {
    return null
  }
  return [format %.6f $value]
}

proc json_object {pairs} {
  set members {}
  foreach {key value} $pairs {
    lappend members "[json_text $key]: $value"
  }
  return "{[join $members {, }]}"
}

proc json_array {values} {
  return "\[[join $values {, }]\]"
}

# Count, earliest, mean, latest and skew, with null times for an empty set
proc spread_json {found pins} {
  lassign [spread $found] count low mean high skew
  set pairs [list pins $pins timed $count]
  foreach {key time} [list min_ns $low mean_ns $mean max_ns $high skew_ns $skew] {
    lappend pairs $key [json_time [expr {$count ? $time : ""}]]
  }
  return [json_object $pairs]
}

set report {}
proc line {args} {
  lappend ::report [format {*}$args]
}
proc row {name found} {
  line "%-34s %6d %8.3f %8.3f %8.3f %8.3f" $name {*}[spread $found]
}

line "Clock report, corner $corner, wires $wires"
line "Times in ns from the clock edge at its pad, midway between early and late (derates cancel)."
line ""

# Core trunk from the pad through the test clock mux to the hub
set core_mux [unit_instance u_core_clock_mux sg13g2_mux2_2]
set core_pad_pin [net_driver [[$core_mux findITerm A0] getNet]]
set core_pad "[[$core_pad_pin getInst] getName]/[[$core_pad_pin getMTerm] getName]"
set trunk_buffers 0
set trunk_net [[$core_mux findITerm X] getNet]
while {1} {
  set loads [lmap iterm [$trunk_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    break
  }
  incr trunk_buffers
  set trunk_net [[[[lindex $loads 0] getInst] findITerm X] getNet]
}
set core_pad_time [latency $core_pad core]
set core_mux_time [latency "[$core_mux getName]/X" core]
line "%-34s %8s" "core trunk" arrival
line "  %-32s %8.3f" $core_pad $core_pad_time
line "  %-32s %8.3f" "[$core_mux getName]/X" $core_mux_time
line "  %-32s %8d" "trunk buffers to the hub" $trunk_buffers
line "  %-32s %8d" "loads at the hub" [llength $loads]
line ""

# Core sinks by region
set regions {
  u_gate_fe {front end}
  u_gate_corr correlator
  u_gate_acc accumulators
  u_gate_ctl control
  u_gate_aon always-on
}
line "%-34s %6s %8s %8s %8s %8s" "core sinks" count min mean max skew
set gates {}
set core_all {}
set core_pins 0
set macro_pins {}
set branch_sinks {}
set branch_found {}
dict for {unit region} $regions {
  set gate [unit_instance $unit sg13g2_slgcp_1]
  dict set gates $unit $gate
  set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
  dict set branch_sinks $unit $sinks
  set found [latencies $sinks core]
  dict set branch_found $unit $found
  set core_all [dict merge $core_all $found]
  incr core_pins [llength $sinks]
  row "  behind $unit" $found
  foreach pin $sinks {
    if {[is_macro_pin $pin]} {
      lappend macro_pins $unit $pin
    }
  }
}
row "  every core sink" $core_all
lassign [spread $core_all] count low mean high skew
set core_figures [list $high $skew]
set core_registers [register_sinks [[$core_mux findITerm X] getNet]]
line "  %-32s %6d" "sinks without an arrival" [expr {$core_pins - [dict size $core_all]}]
line "  %-32s %6d" "registers behind the core mux" [llength $core_registers]
line ""

# Arrival at the hub gates and the slack of their enables
line "%-34s %8s %8s %8s %8s" "regional gate clock pin" arrival gated "en setup" "en hold"
set gate_times {}
set branches {}
dict for {unit gate} $gates {
  set name [$gate getName]
  set time [latency "$name/CLK" core]
  set gated [latency "$name/GCLK" core]
  set enable_setup [pin_slack "$name/GATE" max]
  set enable_hold [pin_slack "$name/GATE" min]
  set enable_source [net_source [[$gate findITerm GATE] getNet]]
  set untimed [expr {[string match *tie* $enable_source] ? "tied" : "-"}]
  dict set gate_times $unit $time
  line "  %-32s %8.4f %8.4f %8s %8s" $unit $time $gated \
    [expr {$enable_setup eq {} ? $untimed : [format %.3f $enable_setup]}] \
    [expr {$enable_hold eq {} ? $untimed : [format %.3f $enable_hold]}]

  # Figures of the branch behind the gate
  set sinks [dict get $branch_sinks $unit]
  set registers [lmap pin $sinks { expr {[is_macro_pin $pin] ? [continue] : $pin} }]
  set macros [lmap pin $sinks { expr {[is_macro_pin $pin] ? $pin : [continue]} }]
  set found [dict get $branch_found $unit]
  set macro_json {}
  set register_found {}
  foreach pin $registers {
    if {[dict exists $found $pin]} {
      dict set register_found $pin [dict get $found $pin]
    }
  }
  foreach pin $macros {
    set arrival [expr {[dict exists $found $pin] ? [dict get $found $pin] : ""}]
    lappend macro_json [json_object [list pin [json_text $pin] arrival_ns [json_time $arrival]]]
  }
  lappend branches [json_object [list \
    gate [json_text $unit] \
    region [json_text [dict get $regions $unit]] \
    instance [json_text $name] \
    clock_ns [json_time $time] \
    gated_ns [json_time $gated] \
    enable_setup_slack_ns [json_time $enable_setup] \
    enable_hold_slack_ns [json_time $enable_hold] \
    enable_source [json_text $enable_source] \
    registers [llength $registers] \
    macro_pins [llength $macros] \
    sinks [spread_json $found [llength $sinks]] \
    register_sinks [spread_json $register_found [llength $registers]] \
    macro_clock_pins [json_array $macro_json]]]
}
lassign [spread $gate_times] count low mean high gate_spread
lassign [spread [dict remove $gate_times u_gate_aon]] count low mean high regional_spread
line "  %-32s %8.4f" "spread, five gates" $gate_spread
line "  %-32s %8.4f" "spread, four regional gates" $regional_spread
line ""

# Macro clock pins against the registers of their region
line "%-34s %8s %8s %8s" "macro clock pin" arrival "region min" "max"
foreach {unit pin} $macro_pins {
  set time [latency $pin core]
  set sinks [dict get $branch_sinks $unit]
  set registers [latencies [lmap sink $sinks { expr {[is_macro_pin $sink] ? [continue] : $sink} }] core]
  lassign [spread $registers] count low mean high
  line "  %-32s %8.3f %8.3f %8.3f" $pin $time $low $high
}
line ""

# Every macro of the design with its clock pins on the core tree
set macros_json {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set pins [lmap {unit pin} $macro_pins { expr {[lindex [split $pin /] 0] eq [$inst getName] ? $pin : [continue]} }]
  lappend macros_json [json_object [list instance [json_text [$inst getName]] \
    master [json_text [[$inst getMaster] getName]] clock_pins [json_array [lmap pin $pins { json_text $pin }]]]]
}

set core_json [json_object [list \
  pad [json_object [list pin [json_text $core_pad] arrival_ns [json_time $core_pad_time]]] \
  mux [json_object [list pin [json_text "[$core_mux getName]/X"] arrival_ns [json_time $core_mux_time]]] \
  trunk_buffers $trunk_buffers \
  hub_loads [llength $loads] \
  branches [json_array $branches] \
  sinks [spread_json $core_all $core_pins] \
  registers_behind_mux [llength $core_registers] \
  macros [json_array $macros_json] \
  gate_spread_ns [json_time $gate_spread] \
  regional_gate_spread_ns [json_time $regional_spread]]]

# Digitizer capture registers and the rest of the dco tree
set dco_mux [unit_instance u_dco_clock_mux sg13g2_mux2_2]
set dco_mux_time [latency "[$dco_mux getName]/X" dco]
set dco_sinks [clock_sinks [[$dco_mux findITerm X] getNet]]
set capture_pins [lsearch -all -inline $dco_sinks *u_rx_capture.*]
set capture [latencies $capture_pins dco]
set dco_all [latencies $dco_sinks dco]
line "%-34s %8.3f" "dco at u_dco_clock_mux/X" $dco_mux_time
line "%-34s %6s %8s %8s %8s %8s" "dco sinks" count min mean max skew
row "  capture registers" $capture
row "  every dco sink" $dco_all
lassign [spread $capture] count low dco_mean high
set dco_deviation [expr {max($high - $dco_mean, $dco_mean - $low)}]
line "  %-32s %8.3f" "capture, largest gap to the mean" $dco_deviation
line ""
set dco_json [json_object [list \
  mux [json_object [list pin [json_text "[$dco_mux getName]/X"] arrival_ns [json_time $dco_mux_time]]] \
  capture [spread_json $capture [llength $capture_pins]] \
  capture_gap_ns [json_time [expr {[dict size $capture] ? $dco_deviation : ""}]] \
  sinks [spread_json $dco_all [llength $dco_sinks]]]]

# Stream launch branch
set launch_mux [unit_instance u_launch_clock_mux sg13g2_mux2_2]
set launch_root [latency "[$launch_mux getName]/X" str_launch]
line "%-34s %8.3f" "str_launch at u_launch_clock_mux/X" $launch_root
line "%-34s %8s %8s" "str_launch sink" "from pad" "from mux"
set launch_sinks [clock_sinks [[$launch_mux findITerm X] getNet]]
set launch_found [latencies $launch_sinks str_launch]
dict for {pin time} $launch_found {
  line "  %-32s %8.3f %8.3f" $pin $time [expr {$time - $launch_root}]
}
lassign [spread $launch_found] count low mean high launch_skew
line "  %-32s %8.3f" "skew" $launch_skew
line ""
set str_clk_pin [lsearch -inline $launch_sinks *u_stream_tx.str_clk*]
set str_clk_time [expr {$str_clk_pin eq {} ? {} : [latency $str_clk_pin str_launch]}]

# Forwarded clock and stream data at their pads
# The data leave on the str_launch rise and str_clk moves on its fall, so each is counted from
# its own launching edge, and the mismatch is the widest gap between any data transition and any
# str_clk edge.
set sout_times [port_times str_clk sout]
set data_times {}
foreach port [get_ports {str_data[*] str_frame}] {
  dict for {edge time} [port_times [get_full_name $port] str_launch] {
    dict set data_times "[get_full_name $port] $edge" $time
  }
}
set mismatch {}
dict for {key data} $data_times {
  dict for {edge clock} $sout_times {
    set gap [expr {abs($data - $clock)}]
    if {$mismatch eq {} || $gap > $mismatch} {
      set mismatch $gap
    }
  }
}
lassign [spread $data_times] data_count data_low data_mean data_high
line "%-34s %8s" "stream pads" arrival
dict for {edge time} $sout_times {
  line "  %-32s %8.3f" "str_clk, $edge" $time
}
line "  %-32s %8.3f" "data, earliest" $data_low
line "  %-32s %8.3f" "data, latest" $data_high
line "  %-32s %8.3f" "largest mismatch" [expr {$mismatch eq {} ? 0.0 : $mismatch}]
line ""
set launch_json [json_object [list \
  mux [json_object [list pin [json_text "[$launch_mux getName]/X"] arrival_ns [json_time $launch_root]]] \
  sinks [spread_json $launch_found [llength $launch_sinks]] \
  str_clk_register [json_object [list pin [json_text $str_clk_pin] arrival_ns [json_time $str_clk_time]]]]]
set sout_json [json_object [list \
  str_clk [json_object [concat {*}[lmap {edge time} $sout_times { list ${edge}_ns [json_time $time] }]]] \
  data [spread_json $data_times [dict size $data_times]] \
  mismatch_ns [json_time $mismatch]]]

# SPI clock
set sclk_mux [unit_instance u_sclk_clock_mux sg13g2_mux2_2]
set sclk_sinks [clock_sinks [[$sclk_mux findITerm X] getNet]]
set sclk_found [latencies $sclk_sinks sclk]
line "%-34s %6s %8s %8s %8s %8s" "sclk sinks" count min mean max skew
row "  every sclk sink" $sclk_found
line ""
set sclk_json [json_object [list sinks [spread_json $sclk_found [llength $sclk_sinks]]]]

# Worst slack of each path group at this corner alone
# A generated clock's latency is only right with one corner loaded, so the stream outputs are
# judged here rather than in the flow's two-corner sessions.
line "%-34s %8s %8s" "path group" setup hold
set worst_setup {}
set worst_hold {}
set groups_json {}
foreach group [sta::path_group_names] {
  set slacks {}
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1]
    lappend slacks [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "-"}]
  }
  lassign $slacks setup hold
  line "  %-32s %8s %8s" $group $setup $hold
  lappend groups_json $group [json_object [list setup_slack_ns [json_time $setup] hold_slack_ns [json_time $hold]]]
  if {$setup ne "-" && ($worst_setup eq {} || $setup < $worst_setup)} {
    set worst_setup $setup
  }
  if {$hold ne "-" && ($worst_hold eq {} || $hold < $worst_hold)} {
    set worst_hold $hold
  }
}
line ""

# Scan shift clock
# Setting the shift mode drops the functional constraints, so this section comes last.
set shift_sdc [file join $flow_dir .. constraints shift.sdc]
if {[info exists ::env(BBM_SHIFT_SDC)]} {
  set shift_sdc $::env(BBM_SHIFT_SDC)
}
read_sdc -mode shift $shift_sdc
set_mode shift
set_propagated_clock [all_clocks]

# Registers of each domain behind its test clock mux
line "%-34s %6s %8s %8s %8s %8s %8s" "tck registers in shift" count min mean max skew "at mux"
set shift_all {}
set shift_pins 0
set shift_branches {}
foreach unit {u_core_clock_mux u_dco_clock_mux u_sclk_clock_mux u_launch_clock_mux} {
  set mux [unit_instance $unit sg13g2_mux2_2]
  set mux_time [latency "[$mux getName]/X" tck]
  set registers [register_sinks [[$mux findITerm X] getNet]]
  set found [latencies $registers tck]
  set shift_all [dict merge $shift_all $found]
  incr shift_pins [llength $registers]
  line "%-34s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" "  behind $unit" {*}[spread $found] $mux_time
  lappend shift_branches [json_object [list mux [json_text $unit] mux_ns [json_time $mux_time] \
    registers [spread_json $found [llength $registers]]]]
}
row "  every register" $shift_all
lassign [spread $shift_all] count low shift_mean high shift_skew
line ""

# First and last register of each chain against the mean of every register
set port_found {}
set port_chain {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  foreach pin [get_fanout -from [get_ports "scan_in\[$chain\]"] -endpoints_only] {
    lassign [split [get_full_name $pin] /] name terminal
    if {$terminal eq "SCD"} {
      dict set port_found "$name/CLK" [latency "$name/CLK" tck]
      dict set port_chain "$name/CLK" "$chain first"
    }
  }
  foreach pin [get_fanin -to [get_ports "scan_out\[$chain\]"] -startpoints_only] {
    set name [get_full_name $pin]
    if {[string first / $name] >= 0} {
      dict set port_found $name [latency $name tck]
      dict set port_chain $name "$chain last"
    }
  }
}
line "%-34s %8s %8s %8s" "scan port register" chain arrival "to mean"
set port_gap 0.0
set ports_json {}
dict for {pin time} $port_found {
  line "  %-32s %8s %8.3f %+8.3f" $pin [dict get $port_chain $pin] $time [expr {$time - $shift_mean}]
  set port_gap [expr {max($port_gap, abs($time - $shift_mean))}]
  lassign [dict get $port_chain $pin] chain end
  lappend ports_json [json_object [list pin [json_text $pin] chain $chain end [json_text $end] arrival_ns [json_time $time]]]
}
line "  %-32s %8s %8.3f" "mean of every register" "" $shift_mean
line "  %-32s %8s %8.3f" "largest gap to the mean" "" $port_gap
line ""

# Worst slack in shift at this corner
set shift_setup [format %.3f [worst_slack -max]]
set shift_hold [format %.3f [worst_slack -min]]
line "%-34s %8s %8s" "shift mode" setup hold
line "  %-32s %8s %8s" "every path group" $shift_setup $shift_hold
line ""
set shift_json [json_object [list \
  branches [json_array $shift_branches] \
  registers [spread_json $shift_all $shift_pins] \
  ports [json_array $ports_json] \
  port_gap_ns [json_time $port_gap] \
  setup_slack_ns [json_time $shift_setup] \
  hold_slack_ns [json_time $shift_hold]]]

# Figures for the record
line "figure %s insertion_ns %.3f" $corner [lindex $core_figures 0]
line "figure %s skew_ns %.3f" $corner [lindex $core_figures 1]
line "figure %s gate_spread_ns %.4f" $corner $gate_spread
line "figure %s regional_gate_spread_ns %.4f" $corner $regional_spread
line "figure %s dco_capture_mean_ns %.3f" $corner $dco_mean
line "figure %s dco_capture_gap_ns %.3f" $corner $dco_deviation
line "figure %s launch_skew_ns %.3f" $corner $launch_skew
line "figure %s setup_slack_ns %s" $corner $worst_setup
line "figure %s hold_slack_ns %s" $corner $worst_hold
line "figure %s shift_skew_ns %.3f" $corner $shift_skew
line "figure %s shift_mean_ns %.3f" $corner $shift_mean
line "figure %s shift_port_gap_ns %.3f" $corner $port_gap
line "figure %s shift_setup_slack_ns %s" $corner $shift_setup
line "figure %s shift_hold_slack_ns %s" $corner $shift_hold

# Write the text and the JSON
set json [json_object [list \
  corner [json_text $corner] \
  database [json_text $::env(BBM_IN)] \
  extracted [expr {$routed ? "true" : "false"}] \
  wires [json_text $wires] \
  core $core_json \
  dco $dco_json \
  str_launch $launch_json \
  sout $sout_json \
  sclk $sclk_json \
  path_groups [json_object $groups_json] \
  shift $shift_json]]
set file [open $json_path w]
puts $file $json
close $file
set file [open $text_path w]
puts $file [join $report \n]
close $file
puts [join $report \n]
puts "clock report: wrote $text_path and [file tail $json_path] in [expr {[clock seconds] - $start_time}] s"
