# Idle standard-cell power

source [file join [file dirname [file normalize [info script]]] common.tcl]
foreach name {BBM_DESIGN BBM_SDC BBM_WINDOWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  if {![file isfile $::env($name)]} {
    error "no file $::env($name) for $name"
  }
}

# Limits and the bench scope of the chip in the dumps
set ratio_limit_pct 15.0
set annotated_min_pct 95.0
set vcd_scope [expr {[info exists ::env(BBM_VCD_SCOPE)] ? $::env(BBM_VCD_SCOPE) : "TOP/bbm_tb/dut"}]
set spef [expr {[info exists ::env(BBM_SPEF)] ? $::env(BBM_SPEF) : ""}]

# Read the windows and their dumps, one line each: name, start and end in ns, dump
set windows [dict create]
set handle [open $::env(BBM_WINDOWS)]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] == 4} {
    lassign $line window from_ns to_ns vcd
    dict set windows $window [dict create from_ns $from_ns to_ns $to_ns vcd $vcd]
  }
}
close $handle
foreach window {workload idle} {
  if {![dict exists $windows $window vcd]} {
    error "$::env(BBM_WINDOWS) has no $window window"
  }
  set vcd [dict get $windows $window vcd]
  if {![file isfile $vcd] || [file size $vcd] == 0} {
    error "the $window dump $vcd is missing or empty"
  }
}

# Read the typical corner
set typical_libs [list \
  [file join $kit_ref sg13g2_stdcell lib sg13g2_stdcell_typ_1p20V_25C.lib] \
  [file join $kit_ref sg13g2_io lib sg13g2_io_typ_1p2V_3p3V_25C.lib] \
  [file join $kit_ref sg13g2_sram lib RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib] \
  [file join $kit_ref sg13g2_sram lib RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib] \
  [file join $kit_ref sg13g2_sram lib RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib]]
foreach lib $typical_libs {
  read_liberty $lib
}

# Read the design
set design $::env(BBM_DESIGN)
set placed 1
switch -- [file extension $design] {
  .odb {
    read_db $design
  }
  .def {
    read_physical_views
    read_def $design
  }
  .v {
    read_physical_views
    read_verilog $design
    link_design $design_top
    set placed 0
  }
  default {
    error "$design is no .odb, .def or .v file"
  }
}
read_sdc $::env(BBM_SDC)

# Take the extracted parasitics, or estimate them from the placement
if {$spef ne ""} {
  if {![file isfile $spef]} {
    error "no SPEF file $spef"
  }
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} elseif {$placed} {
  source $wire_rc_script
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  error "a Verilog netlist needs BBM_SPEF, because it has no placement to estimate from"
}
puts "power: [file tail $design] at the typical corner with $parasitics"

# Power of one window, without macros and pads
proc window_power {window vcd} {
  read_vcd -scope $::vcd_scope $vcd
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set pins 0
  set dumped 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
      incr pins $count
      if {$source eq "vcd"} {
        set dumped $count
      }
    }
  }
  if {$pins == 0} {
    error "report_activity_annotation counts no pins after reading $vcd"
  }
  report_power > [file join $::env(BBM_OUT) power_$window.txt]
  set groups [sta::design_power [sta::cmd_scene]]
  if {[llength $groups] != 24} {
    error "design_power gives [llength $groups] values, not the six groups of four"
  }
  set total [lindex $groups 3]
  set macros [lindex $groups 19]
  set pads [lindex $groups 23]
  return [dict create \
    cells [expr {($total - $macros - $pads) * 1e3}] \
    sequential [expr {[lindex $groups 7] * 1e3}] \
    combinational [expr {[lindex $groups 11] * 1e3}] \
    clock [expr {[lindex $groups 15] * 1e3}] \
    macros [expr {$macros * 1e3}] \
    pads [expr {$pads * 1e3}] \
    annotated [expr {100.0 * $dumped / $pins}] \
    pins $pins]
}

# Measure both windows
set lines {}
lappend lines [format "%-9s %12s %12s %9s %9s %9s %9s %9s %9s %10s" window from_ns to_ns cells_mw \
  seq_mw comb_mw clock_mw macros_mw pads_mw annotated]
set failures {}
foreach window {workload idle} {
  set vcd [dict get $windows $window vcd]
  puts "power: reading the $window dump [file tail $vcd]"
  set result [window_power $window $vcd]
  dict set results $window $result
  lappend lines [format "%-9s %12.1f %12.1f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.2f%%" $window \
    [dict get $windows $window from_ns] [dict get $windows $window to_ns] \
    [dict get $result cells] [dict get $result sequential] [dict get $result combinational] \
    [dict get $result clock] [dict get $result macros] [dict get $result pads] [dict get $result annotated]]
  if {[dict get $result annotated] < $annotated_min_pct} {
    lappend failures [format "%s: %.2f%% of %d pins annotated from the dump, under %.0f%%" $window \
      [dict get $result annotated] [dict get $result pins] $annotated_min_pct]
  }
}

# Compare idle with full load
set full [dict get $results workload cells]
if {$full <= 0.0} {
  error "the workload window has no standard-cell power"
}
set ratio [expr {100.0 * [dict get $results idle cells] / $full}]
lappend lines [format "idle standard-cell power %.3f mW is %.2f%% of %.3f mW at full load, limit %.0f%%" \
  [dict get $results idle cells] $ratio $full $ratio_limit_pct]
if {$ratio > $ratio_limit_pct} {
  lappend failures [format "idle ratio %.2f%% is over %.0f%%" $ratio $ratio_limit_pct]
}
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] ? "power ratio FAILED" : "power ratio passed"}]

# Report
set report [open [file join $::env(BBM_OUT) power_ratio.txt] w]
foreach line $lines {
  puts "power: $line"
  puts $report $line
}
close $report
if {[llength $failures]} {
  exit 1
}
