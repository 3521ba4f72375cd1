# Paths of ECO 2 at one corner

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
foreach name {BBM_IN BBM_SDC BBM_SPEF BBM_CORNER BBM_PIN} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set corner $::env(BBM_CORNER)

# Read the corner as sign-off does, with the flow platform's cell views
# The memories have no fast view at -40 C, so theirs at -55 C stands in.
set corner_names {
  slow {}
  fast {io_slow_1p08V_3p0V_125C io_fast_1p32V_3p6V_m40C bist_slow_1p08V_125C bist_fast_1p32V_m55C
        stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C}
}
set libs [lmap lib $slow_libs { string map [dict get $corner_names $corner] $lib }]
set libs [lreplace $libs 0 0 [file join $flow_home platforms ihp-sg13g2 lib [file tail [lindex $libs 0]]]]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(BBM_IN)
set ::clock_tree_built 1
read_sdc $::env(BBM_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BBM_SPEF)

# Name the path groups
# BBM_PIN is the pin through which marker_wrong reaches the ended period's header: the spare OR2's
# output on the ECO chip, the hold multiplexer's data input on the base.
set control u_core.u_run_control
set pin [get_pins -quiet $::env(BBM_PIN)]
if {[llength $pin] != 1} {
  error "eco2 paths: no pin $::env(BBM_PIN)"
}
set marker_wrong [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -quiet $control.mark_error*/D]] \
  -filter "direction == output"]
if {[llength $marker_wrong] != 1} {
  error "eco2 paths: no driver of the D input of $control.mark_error"
}
set period_mark_error [get_pins -quiet $control.period_mark_error*/Q]
if {[llength $period_mark_error] != 1} {
  error "eco2 paths: no Q pin of $control.period_mark_error"
}
set groups [list \
  "into the ended period's header" [list -through $pin -to [get_pins $control.ended_mark_error*/D]] \
  "from marker_wrong" [list -through $marker_wrong] \
  "from period_mark_error" [list -through $period_mark_error] \
  "into the enable registers" [list -to [get_pins $control.gate_enable*/D]] \
  "enable registers to the gates" [list -from [get_pins $control.gate_enable*/CLK]] \
  "into the swap registers" [list -to [get_pins "$control.ended_pending*/D $control.swap*/D"]] \
  "swap register to the memories" [list -from [get_pins $control.swap*/CLK]] \
]

# Worst setup and hold of each group
set report [file join $::env(BBM_OUT) paths_$corner.txt]
file mkdir $::env(BBM_OUT)
set out [open $report w]
foreach {name arguments} $groups {
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay {*}$arguments -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "eco2 paths: no $kind path in the group '$name'"
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%-45s %-5s %-6s %8.3f  %s -> %s" $name $corner $kind [get_property $path slack] $start $end]
  }
}
close $out
set file [open $report]
puts -nonewline [read $file]
close $file
