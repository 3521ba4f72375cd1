# Power of every instance in one activity window

source [file join [file dirname [file normalize [info script]]] .. .. flow common.tcl]
foreach name {BBM_DESIGN BBM_SPEF BBM_SDC BBM_WINDOWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "environment variable $name is not set"
  }
  if {![file isfile $::env($name)]} {
    error "no file $::env($name) for $name"
  }
}
set window [expr {[info exists ::env(BBM_WINDOW)] ? $::env(BBM_WINDOW) : "workload"}]
set vcd_scope [expr {[info exists ::env(BBM_VCD_SCOPE)] ? $::env(BBM_VCD_SCOPE) : "TOP/bbm_tb/dut"}]
set annotated_min_pct 95.0

# Find the window's dump
set vcd ""
set handle [open $::env(BBM_WINDOWS)]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] == 4 && [lindex $line 0] eq $window} {
    lassign $line name from_ns to_ns vcd
  }
}
close $handle
if {$vcd eq "" || ![file isfile $vcd] || [file size $vcd] == 0} {
  error "$::env(BBM_WINDOWS) has no $window window with a dump"
}

# Read the typical corner, the layout, its constraints and parasitics
foreach lib [list \
  [file join $kit_ref sg13g2_stdcell lib sg13g2_stdcell_typ_1p20V_25C.lib] \
  [file join $kit_ref sg13g2_io lib sg13g2_io_typ_1p2V_3p3V_25C.lib] \
  [file join $kit_ref sg13g2_sram lib RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib] \
  [file join $kit_ref sg13g2_sram lib RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib] \
  [file join $kit_ref sg13g2_sram lib RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib]] {
  read_liberty $lib
}
read_db $::env(BBM_DESIGN)
read_sdc $::env(BBM_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BBM_SPEF)
puts "instance power: [file tail $::env(BBM_DESIGN)] at the typical corner, $window window $from_ns to $to_ns ns"

# Annotate the window and refuse a dump that misses the cells
read_vcd -scope $vcd_scope $vcd
with_output_to_variable annotation {
  report_activity_annotation
}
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
if {$pins == 0 || 100.0 * $dumped / $pins < $annotated_min_pct} {
  error [format "instance power: %d of %d pins annotated from %s, under %.0f%%" $dumped $pins $vcd $annotated_min_pct]
}

# Write one row an instance, with its name as the netlist spells it without escapes
set scene [sta::cmd_scene]
file mkdir [file join $::env(BBM_OUT) power]
set report [open [file join $::env(BBM_OUT) power instances.tsv] w]
puts $report [join {instance cell internal_w switching_w leakage_w total_w} "\t"]
set count 0
foreach inst [get_cells *] {
  set name [string map {\\ ""} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  puts $report [join [concat [list $name $cell] [sta::instance_power $inst $scene]] "\t"]
  incr count
}
close $report

# Totals in the form of the sign-off report
set groups [sta::design_power $scene]
if {[llength $groups] != 24} {
  error "design_power gives [llength $groups] values, not the six groups of four"
}
set power_mw [expr {[lindex $groups 3] * 1e3}]
set clock_mw [expr {[lindex $groups 15] * 1e3}]
set figures [open [file join $::env(BBM_OUT) report.json] w]
puts $figures [format "{\"figures\": {\"power_mw\": %.9g, \"clock_power_mw\": %.9g}, \"window\": \"%s\", \"from_ns\": %s, \"to_ns\": %s, \"vcd\": \"%s\"}" \
  $power_mw $clock_mw $window $from_ns $to_ns $vcd]
close $figures
puts [format "instance power: %d instances, %.3f mW, clock %.3f mW, %.2f%% of %d pins annotated" \
  $count $power_mw $clock_mw [expr {100.0 * $dumped / $pins}] $pins]
