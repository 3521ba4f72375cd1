# Clock report of one corner with leaf clock gates

set leaf_dir [file dirname [file normalize [info script]]]
source [file join $leaf_dir clock_walk.tcl]

# Trace a register clock pin up to the regional gate above it
# This goes up from each register on its own, so it does not share the walk down from the gates,
# and a walk that stops early falls short of it.
proc regional_gate_above {iterm stops} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[dict exists $stops [$inst getName]]} {
      return [dict get $stops [$inst getName]]
    }
    switch -glob -- [[$inst getMaster] getName] {
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_*lgcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        return {}
      }
    }
  }
  return {}
}

# Count the registers of the netlist under each regional gate and under the core mux
proc netlist_registers {gates core_mux} {
  set stops [dict create [$core_mux getName] mux]
  dict for {unit gate} $gates {
    dict set stops [$gate getName] $unit
  }
  set counts [dict create mux 0]
  dict for {unit gate} $gates {
    dict set counts $unit 0
  }
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$inst isBlock] || ![$master isSequential] || [string match sg13g2_*lgcp_* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set unit [regional_gate_above $iterm $stops]
        if {$unit ne {}} {
          dict incr counts $unit
        }
      }
    }
  }
  return $counts
}

# Measure the leaf gates of every branch, in functional mode
# It runs once the released report has put together its core figures, and adds the leaf gate
# section to its text and a leaf_gates member to its core JSON.
proc add_leaf_gates {args} {
  trace remove variable ::core_json write add_leaf_gates
  set netlist [netlist_registers $::gates $::core_mux]

  line "%-34s %6s %8s %8s %8s %8s" "leaf gate clock pin" count min mean max skew
  set every_gate {}
  set gate_total 0
  set summaries {}
  set branch_json {}
  dict for {unit gate} $::gates {
    set walk [clock_walk [[$gate findITerm GCLK] getNet]]
    set gate_pins {}
    set below {}
    set ungated 0
    foreach {kind pin above} $walk {
      if {$kind eq "gate"} {
        lappend gate_pins $pin
        dict set below [lindex [split $pin /] 0] 0
      } elseif {![is_macro_pin $pin]} {
        if {$above eq {}} {
          incr ungated
        } else {
          dict incr below $above
        }
      }
    }
    set clock_found [latencies $gate_pins core]
    incr gate_total [llength $gate_pins]
    set every_gate [dict merge $every_gate $clock_found]
    row "  behind $unit" $clock_found

    # Delay and registers of each leaf gate
    set delays {}
    set gate_json {}
    dict for {name registers} $below {
      set clock_time [expr {[dict exists $clock_found $name/CLK] ? [dict get $clock_found $name/CLK] : ""}]
      set gated_time [latency $name/GCLK core]
      if {$clock_time ne {} && $gated_time ne {}} {
        dict set delays $name [expr {$gated_time - $clock_time}]
      }
      lappend gate_json [json_object [list instance [json_text $name] clock_ns [json_time $clock_time] \
        gated_ns [json_time $gated_time] registers $registers]]
    }
    set per_gate [dict values $below]
    dict set summaries $unit [list [llength $gate_pins] [spread $delays] \
      [expr {[llength $per_gate] ? [tcl::mathfunc::max {*}$per_gate] : 0}] \
      [expr {[tcl::mathop::+ 0 {*}$per_gate]}] $ungated [dict get $netlist $unit]]
    lassign [spread $delays] count low mean high
    lappend branch_json [json_object [list \
      gate [json_text $unit] \
      leaf_gates [llength $gate_pins] \
      clock_pins [spread_json $clock_found [llength $gate_pins]] \
      delay_ns [json_object [list min [json_time [expr {$count ? $low : ""}]] mean [json_time [expr {$count ? $mean : ""}]] \
        max [json_time [expr {$count ? $high : ""}]]]] \
      gated_registers [tcl::mathop::+ 0 {*}$per_gate] \
      ungated_registers $ungated \
      netlist_registers [dict get $netlist $unit] \
      gates [json_array $gate_json]]]
  }
  row "  every leaf gate" $every_gate
  line ""

  # Registers by region, from the walk and from the netlist
  line "%-34s %8s %8s %8s %8s %8s %8s" "leaf gates and registers" gates "delay" "regs/gate" "max" "ungated" "netlist"
  dict for {unit summary} $summaries {
    lassign $summary gate_count delay most gated ungated registers
    lassign $delay count low mean high
    line "  %-32s %8d %8.3f %8.1f %8d %8d %8d" "behind $unit" $gate_count $mean \
      [expr {$gate_count ? double($gated) / $gate_count : 0.0}] $most $ungated $registers
  }
  line "  %-32s %8d" "registers outside the five gates" [dict get $netlist mux]

  # Leaf gates on the trees that must have none
  set outside {}
  foreach {unit domain} {u_dco_clock_mux dco u_sclk_clock_mux sclk u_launch_clock_mux str_launch} {
    set pins [leaf_gate_pins [[[unit_instance $unit sg13g2_mux2_2] findITerm X] getNet]]
    line "  %-32s %8d" "leaf gates, $domain tree" [llength $pins]
    lappend outside $domain [llength $pins]
  }
  line ""

  set leaf_json [json_object [list \
    branches [json_array $branch_json] \
    clock_pins [spread_json $every_gate $gate_total] \
    netlist_registers_outside_gates [dict get $netlist mux] \
    outside_core [json_object $outside]]]
  set ::core_json "[string range $::core_json 0 end-1], [json_text leaf_gates]: $leaf_json\}"
  set ::leaf_hooks(section) 1
}

# Hand the released walk over to the leaf walk as soon as it is defined
proc use_leaf_walk {command code result op} {
  if {[lindex $command 1] ne "clock_sinks"} {
    return
  }
  trace remove execution proc leave use_leaf_walk
  rename ::clock_sinks {}
  interp alias {} ::clock_sinks {} ::leaf_register_sinks
  set ::leaf_hooks(walk) 1
}

# Run the released report with both hooks in place
# The script of releases 1.0 and 1.1 stays as it is. Its walk through buffers and inverters is
# replaced by the walk through leaf gates, so every figure it writes is taken at the registers.
array set leaf_hooks {walk 0 section 0}
trace add execution proc leave use_leaf_walk
trace add variable ::core_json write add_leaf_gates
source [file join $leaf_dir .. flow clock_report.tcl]

# Refuse a report that the hooks did not reach
if {!$leaf_hooks(walk) || !$leaf_hooks(section)} {
  file delete $text_path $json_path
  error "clock report: the released script no longer defines clock_sinks or core_json, so no leaf gate walk took place"
}
