# Capture constraints of the hand-off

source [file join [file dirname [file normalize [info script]]] .. .. flow common.tcl]
foreach name {BBM_IN BBM_CAPTURE_SDC BBM_HANDOFF BBM_TOP} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set start_time [clock seconds]
set sdc $::env(BBM_CAPTURE_SDC)

# Read the slow corner and the final chip
read_timing_views
read_db $::env(BBM_IN)

# Read the mode on the final netlist, then hand over the file as sign-off reads it
read_sdc -mode capture $sdc
file mkdir $::env(BBM_HANDOFF)
set copy [file join $::env(BBM_HANDOFF) $::env(BBM_TOP)_capture.sdc]
file copy -force $sdc $copy
if {[file size $copy] == 0} {
  error "capture_sdc: $copy was not written"
}
puts "capture_sdc: wrote $copy ([file size $copy] bytes)"
puts "capture_sdc: done in [expr {[clock seconds] - $start_time}] s"
