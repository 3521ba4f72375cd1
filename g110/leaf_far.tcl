# Leaf gates with far registers
# The leaf gates are regrouped by place before the tree is built, each at the centre of its
# registers. Where that centre falls inside a memory, legalization puts the gate and its buffer on
# one side of it, and the registers on the other side hang on a wire that runs round the memory.
# On the 2.0 layout with 5 um link gaps the two registers of one such group, 151 um apart across
# the template memory, took the latest core clock of the chip, 40 to 52 ps after the next, and the
# core skew at slow reached 0.603 ns against 0.6 ns.
# Here, on the placed tree, the registers of a leaf group that stand more than leaf_reach um from
# their gate's or leaf buffer's output get a gate of their own at their centre, on the same enable
# and test enable as the group's gate. Its clock comes from the leaf net of the tree, below the
# same regional gate, whose driver is nearest and which drives fewer than tree_fanout loads: the
# group gate's own clock net where it has room. The tree's nets carry one clock below their
# regional gate, and its leaf nets reach their loads at about the same time, so the function stays
# as it was and the new gate's registers see their clock with the rest of the region.

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
read_timing_views
read_db $::env(BBM_IN)
set block [ord::get_db_block]

set leaf_reach 150.0
set tree_fanout 8
set gate_master_name sg13g2_slgcp_1

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [microns [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "leaf far: no place for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list $x $y]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Nets of each regional tree, from the regional gate down through buffers, inverters and delay
# cells
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [net_loads $net] {
    set master [[$iterm getInst] getMaster]
    if {![regexp {^sg13g2_(buf|inv|dly)} [$master getName]]} {
      continue
    }
    foreach out [[$iterm getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend nets {*}[tree_nets [$out getNet]]
      }
    }
  }
  return $nets
}

set region_of {}
set regions {}
foreach gate [instances_of $gate_master_name] {
  if {![string match u_core.u_gate_*.u_cell [$gate getName]]} {
    continue
  }
  set region [$gate getName]
  lappend regions $region
  foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
    dict set region_of [$net getName] $region
  }
}
if {[llength $regions] != 5} {
  error "leaf far: found [llength $regions] regional gates, not 5"
}

# The load net of a leaf gate: its own output, or the output of the one leaf buffer it drives
proc load_net {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set loads [net_loads $net]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match leaf_buffer_* [$inst getName]]} {
      return [list [[$inst findITerm X] getNet] $inst]
    }
  }
  return [list $net $gate]
}

# Far registers get a gate of their own
set leaf_gates {}
foreach gate [instances_of $gate_master_name] {
  if {![string match u_core.u_gate_*.u_cell [$gate getName]]} {
    lappend leaf_gates $gate
  }
}
set split 0
set gate_count 0
foreach gate $leaf_gates {
  regexp {^leaf_gate_([0-9]+)$} [$gate getName] -> number
  if {[info exists number]} {
    set gate_count [expr {max($gate_count, $number)}]
    unset number
  }
}
foreach gate $leaf_gates {
  lassign [load_net $gate] net driver
  set from [iterm_xy [net_driver_iterm $net]]
  set far {}
  set near 0
  foreach iterm [net_loads $net] {
    if {[distance [iterm_xy $iterm] $from] > $leaf_reach} {
      lappend far $iterm
    } else {
      incr near
    }
  }
  if {![llength $far] || !$near} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [iterm_xy $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
  # The clock: the nearest leaf net of the same regional tree with room
  set group_clock [[$gate findITerm CLK] getNet]
  if {![dict exists $region_of [$group_clock getName]]} {
    error "leaf far: the clock of [$gate getName] is on [$group_clock getName], in no regional tree"
  }
  set region [dict get $region_of [$group_clock getName]]
  set best {}
  foreach candidate [dict keys $region_of] {
    if {[dict get $region_of $candidate] ne $region} {
      continue
    }
    set candidate_net [$block findNet $candidate]
    if {$candidate_net ne $group_clock && ![string match clknet_leaf_* $candidate]} {
      continue
    }
    set candidate_driver [net_driver_iterm $candidate_net]
    if {$candidate_driver eq {} || [llength [net_loads $candidate_net]] >= $tree_fanout} {
      continue
    }
    set length [distance [iterm_xy $candidate_driver] $centre]
    if {$best eq {} || $length < [lindex $best 0]} {
      set best [list $length $candidate_net]
    }
  }
  if {$best eq {}} {
    error "leaf far: no leaf net of $region has room for a gate beside the far registers of [$gate getName]"
  }
  lassign $best clock_length clock_net
  set name "leaf_gate_[incr gate_count]"
  set clone [odb::dbInst_create $block [$gate getMaster] $name]
  [$clone findITerm CLK] connect $clock_net
  foreach pin {GATE SCE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set clone_net [odb::dbNet_create $block "leaf_clock_$gate_count"]
  [$clone findITerm GCLK] connect $clone_net
  set names {}
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $clone_net
    lappend names [[$iterm getInst] getName]
  }
  $clone setLocation {*}$centre
  $clone setPlacementStatus PLACED
  puts [format "leaf far: %s for %d of the registers of %s, %.1f um from %s, clock from %s at %.1f um: %s" \
    $name [llength $far] [$gate getName] [distance $centre $from] [$driver getName] [$clock_net getName] \
    $clock_length [join $names {, }]]
  incr split
}
puts "leaf far: $split leaf gates added for far registers"

# Legalize
set_wire_values
detailed_placement
check_placement -verbose
write_stage leaf_far
