# Pad ring of the derivative

# Find where a pad of the release 2.0 table goes on the larger die
proc pad_location {side slot} {
  set added [expr {$::die_size - 2.0 * ($::ring_offset + $::corner_size) - $::slots_per_side * $::pad_pitch}]
  set shift 0.0
  foreach {stretch_side first share} $::pad_stretch {
    if {$stretch_side eq $side && $slot >= $first} {
      set shift [expr {$share * $added}]
    }
  }
  return [expr {$::ring_offset + $::corner_size + $slot * $::pad_pitch + ($::pad_pitch - $::pad_width) / 2.0 + $shift}]
}

source [file join $flow_dir pads.tcl]
