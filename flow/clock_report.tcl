# Clock report of one corner

source [file join [file dirname [file normalize [info script]]] common.tcl]
foreach name {BBM_IN BBM_SDC BBM_CORNER} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set corner $::env(BBM_CORNER)
set start_time [clock seconds]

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

# Core sinks by region
set gates {}
foreach unit {u_gate_fe u_gate_corr u_gate_acc u_gate_ctl u_gate_aon} {
  foreach inst [instances_of sg13g2_slgcp_1] {
    if {[string match "*.${unit}.*" [$inst getName]]} {
      dict set gates $unit $inst
    }
  }
}
line "%-34s %6s %8s %8s %8s %8s" "core sinks" count min mean max skew
set core_all {}
set macro_pins {}
dict for {unit gate} $gates {
  set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
  set found [latencies $sinks core]
  set core_all [dict merge $core_all $found]
  row "  behind $unit" $found
  foreach pin $sinks {
    if {[[$block findInst [lindex [split $pin /] 0]] isBlock]} {
      lappend macro_pins $unit $pin
    }
  }
}
row "  every core sink" $core_all
lassign [spread $core_all] count low mean high skew
set core_figures [list $high $skew]
line ""

# Arrival at the hub gates
line "%-34s %8s" "regional gate clock pin" arrival
set gate_times {}
dict for {unit gate} $gates {
  set time [latency "[$gate getName]/CLK" core]
  dict set gate_times $unit $time
  line "  %-32s %8.4f" $unit $time
}
lassign [spread $gate_times] count low mean high gate_spread
line "  %-32s %8.4f" "spread" $gate_spread
line ""

# Macro clock pins against the registers of their region
line "%-34s %8s %8s %8s" "macro clock pin" arrival "region min" "max"
foreach {unit pin} $macro_pins {
  set time [latency $pin core]
  set sinks [clock_sinks [[[dict get $gates $unit] findITerm GCLK] getNet]]
  set registers [latencies [lmap sink $sinks { expr {[[$block findInst [lindex [split $sink /] 0]] isBlock] ? [continue] : $sink} }] core]
  lassign [spread $registers] count low mean high
  line "  %-32s %8.3f %8.3f %8.3f" $pin $time $low $high
}
line ""

# Digitizer capture registers and the rest of the dco tree
set dco_mux {}
foreach inst [instances_of sg13g2_mux2_2] {
  if {[string match "*.u_dco_clock_mux.*" [$inst getName]]} {
    set dco_mux $inst
  }
}
set dco_sinks [clock_sinks [[$dco_mux findITerm X] getNet]]
set capture [latencies [lsearch -all -inline $dco_sinks *u_rx_capture.*] dco]
set dco_all [latencies $dco_sinks dco]
line "%-34s %6s %8s %8s %8s %8s" "dco sinks" count min mean max skew
row "  capture registers" $capture
row "  every dco sink" $dco_all
lassign [spread $capture] count low dco_mean high
set dco_deviation [expr {max($high - $dco_mean, $dco_mean - $low)}]
line "  %-32s %8.3f" "capture, largest gap to the mean" $dco_deviation
line ""

# Stream launch branch
set launch_mux {}
foreach inst [instances_of sg13g2_mux2_2] {
  if {[string match "*.u_launch_clock_mux.*" [$inst getName]]} {
    set launch_mux $inst
  }
}
set launch_root [latency "[$launch_mux getName]/X" str_launch]
line "%-34s %8.3f" "str_launch at u_launch_clock_mux/X" $launch_root
line "%-34s %8s %8s" "str_launch sink" "from pad" "from mux"
set launch_found [latencies [clock_sinks [[$launch_mux findITerm X] getNet]] str_launch]
dict for {pin time} $launch_found {
  line "  %-32s %8.3f %8.3f" $pin $time [expr {$time - $launch_root}]
}
lassign [spread $launch_found] count low mean high launch_skew
line "  %-32s %8.3f" "skew" $launch_skew
line ""

# SPI clock
set sclk_mux {}
foreach inst [instances_of sg13g2_mux2_2] {
  if {[string match "*.u_sclk_clock_mux.*" [$inst getName]]} {
    set sclk_mux $inst
  }
}
line "%-34s %6s %8s %8s %8s %8s" "sclk sinks" count min mean max skew
row "  every sclk sink" [latencies [clock_sinks [[$sclk_mux findITerm X] getNet]] sclk]
line ""

# Worst slack of each path group at this corner alone
# A generated clock's latency is only right with one corner loaded, so the stream outputs are
# judged here rather than in the flow's two-corner sessions.
line "%-34s %8s %8s" "path group" setup hold
set worst_setup {}
set worst_hold {}
foreach group [sta::path_group_names] {
  set slacks {}
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1]
    lappend slacks [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "-"}]
  }
  lassign $slacks setup hold
  line "  %-32s %8s %8s" $group $setup $hold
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

# Registers of each domain behind its test clock mux
line "%-34s %6s %8s %8s %8s %8s" "tck registers in shift" count min mean max skew
set shift_all {}
foreach unit {u_core_clock_mux u_dco_clock_mux u_sclk_clock_mux u_launch_clock_mux} {
  foreach inst [instances_of sg13g2_mux2_2] {
    if {[string match "*.${unit}.*" [$inst getName]]} {
      set found [latencies [register_sinks [[$inst findITerm X] getNet]] tck]
      set shift_all [dict merge $shift_all $found]
      row "  behind $unit" $found
    }
  }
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
dict for {pin time} $port_found {
  line "  %-32s %8s %8.3f %+8.3f" $pin [dict get $port_chain $pin] $time [expr {$time - $shift_mean}]
  set port_gap [expr {max($port_gap, abs($time - $shift_mean))}]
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

# Figures for the record
line "figure %s insertion_ns %.3f" $corner [lindex $core_figures 0]
line "figure %s skew_ns %.3f" $corner [lindex $core_figures 1]
line "figure %s gate_spread_ns %.4f" $corner $gate_spread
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

set path [file join $::env(BBM_OUT) clock_$corner.txt]
set file [open $path w]
puts $file [join $report \n]
close $file
puts [join $report \n]
puts "clock report: wrote $path in [expr {[clock seconds] - $start_time}] s"
