# Clock walk through leaf gates

# Name the output that carries a clock input on to the next net
# A leaf gate passes its clock on from CLK to GCLK only, so a clock on its GATE or SCE pin ends
# the walk there.
proc clock_walk_output {master pin} {
  if {[string match sg13g2_buf_* $master]} {
    return X
  }
  if {[string match sg13g2_inv_* $master]} {
    return Y
  }
  if {[string match sg13g2_*lgcp_* $master] && $pin eq "CLK"} {
    return GCLK
  }
  return {}
}

# Walk a clock net down to its ends
# The result is a flat list of triples: "sink PIN GATE" for a register or macro clock pin, with the
# leaf gate nearest above it or an empty gate, and "gate PIN GATE" for the clock pin of a leaf
# gate, ahead of the sinks below it.
proc clock_walk {net {above {}}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set output [clock_walk_output $master $pin]
    if {$output eq {}} {
      lappend found sink "[$inst getName]/$pin" $above
      continue
    }
    set gate $above
    if {$output eq "GCLK"} {
      set gate [$inst getName]
      lappend found gate "$gate/$pin" $above
    }
    set next [[$inst findITerm $output] getNet]
    if {$next ne "NULL"} {
      lappend found {*}[clock_walk $next $gate]
    }
  }
  return $found
}

# List the register and macro clock pins below a net, through buffers, inverters and leaf gates
proc leaf_register_sinks {net} {
  set sinks {}
  foreach {kind pin gate} [clock_walk $net] {
    if {$kind eq "sink"} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# List the leaf gate clock pins below a net
proc leaf_gate_pins {net} {
  set pins {}
  foreach {kind pin gate} [clock_walk $net] {
    if {$kind eq "gate"} {
      lappend pins $pin
    }
  }
  return $pins
}
