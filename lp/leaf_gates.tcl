# Leaf clock gates regrouped by place

# Estimate the load of a leaf gate on a group of registers
# The wire is taken as the half perimeter of the group's box times a Steiner factor.
proc leaf_load_ff {points} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {[llength $points] * $::leaf_register_pin_ff + $span * $::leaf_wire_factor * $::leaf_wire_ff_per_um}]
}

# Split registers into groups of at most a gate's count and a buffer's load, halving along the
# longer side
# Each point is {iterm x y} in microns.
proc leaf_split {points} {
  if {[llength $points] <= $::leaf_gate_max_registers && [leaf_load_ff $points] <= $::leaf_buffer_max_load_ff} {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_split [lrange $sorted 0 [expr {$half - 1}]]] [leaf_split [lrange $sorted $half end]]]
}

# Regroup the registers of each enable into gates at the centre of their registers
# Gates that share a clock, an enable and a test enable are one set. Their registers are split by
# place into groups of at most eight, gates are added or removed to match, and each gate goes to the
# centre of its group. A gate whose group would load it beyond the clock-pin slew limit drives one
# buffer at the centre instead, since a second gate costs more clock power than a small buffer.
proc regroup_leaf_gates {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::leaf_gate_master]
  set buffer_master [[ord::get_db] findMaster $::leaf_buffer_master]
  set buffered 0
  set sets {}
  foreach gate [instances_of $::leaf_gate_master] {
    if {[string match $::leaf_gate_pattern [$gate getName]]} {
      continue
    }
    set key [lmap pin {CLK GATE SCE} { [[$gate findITerm $pin] getNet] getName }]
    dict lappend sets $key $gate
  }

  set before 0
  set after 0
  set added 0
  foreach key [dict keys $sets] {
    set gates [dict get $sets $key]
    incr before [llength $gates]

    # Collect the registers behind the set's gates
    set points {}
    foreach gate $gates {
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential]} {
          error "leaf_gates: [$gate getName] drives [$inst getName], which is no register"
        }
        lassign [inst_center $inst] x y
        lappend points [list $iterm [microns $x] [microns $y]]
      }
    }
    set groups [leaf_split $points]

    # Add gates where the set needs more, on the set's clock, enable and test enable
    lassign $key clock_net enable_net test_net
    while {[llength $gates] < [llength $groups]} {
      set name "leaf_gate_[incr ::leaf_gate_count]"
      set gate [odb::dbInst_create $block $master $name]
      foreach pin {CLK GATE SCE} net [list $clock_net $enable_net $test_net] {
        [$gate findITerm $pin] connect [$block findNet $net]
      }
      [$gate findITerm GCLK] connect [odb::dbNet_create $block "leaf_clock_$::leaf_gate_count"]
      lappend gates $gate
      incr added
    }

    # Remove the gates that the set no longer needs
    foreach gate [lrange $gates [llength $groups] end] {
      set net [[$gate findITerm GCLK] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
        }
      }
      odb::dbInst_destroy $gate
      odb::dbNet_destroy $net
    }
    set gates [lrange $gates 0 [expr {[llength $groups] - 1}]]

    # Hang each group on its gate, or on a buffer behind it, at the group's centre
    foreach gate $gates group $groups {
      set net [[$gate findITerm GCLK] getNet]
      set sum_x 0.0
      set sum_y 0.0
      foreach point $group {
        lassign $point iterm x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $group]
      set x [dbu [expr {$sum_x / $count}]]
      set y [dbu [expr {$sum_y / $count}]]
      set load $net
      if {[leaf_load_ff $group] > $::leaf_gate_max_load_ff} {
        set name "leaf_buffer_[incr ::leaf_buffer_count]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        [$buffer findITerm A] connect $net
        set load [odb::dbNet_create $block "leaf_buffered_$::leaf_buffer_count"]
        [$buffer findITerm X] connect $load
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr buffered
      }
      foreach point $group {
        set iterm [lindex $point 0]
        if {[$iterm getNet] ne $load} {
          $iterm disconnect
          $iterm connect $load
        }
      }
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
    }
    incr after [llength $gates]
  }
  puts "leaf_gates: [dict size $sets] enables, $before gates from synthesis, $after after regrouping ($added added), $buffered of them behind a buffer"
  return $after
}
