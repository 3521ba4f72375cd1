# Scan flops and chains

# Swap plain flops for scan flops in place
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  array set swap_to $::scan_swaps
  array set swapped {}
  set flops {}
  foreach inst [$block getInsts] {
    if {[info exists swap_to([[$inst getMaster] getName])]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set old_master [[$inst getMaster] getName]
    set master [$db findMaster $swap_to($old_master)]
    if {$master eq "NULL"} {
      error "scan: no master $swap_to($old_master)"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
      set iterm [$new findITerm $pin]
      if {$iterm eq "NULL"} {
        error "scan: $swap_to($old_master) has no pin $pin for $name"
      }
      $iterm connect $net
    }
    incr swapped($old_master)
  }
  foreach old [lsort [array names swapped]] {
    puts "scan: swapped $swapped($old) $old for $swap_to($old)"
  }
  puts "scan: [llength $flops] scan flops"
}

# Centre of an instance and driver of a net
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock pin back to its root through buffers, inverters, gates and muxes
proc clock_root {iterm} {
  array set pad_domain $::clock_root_pads
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none $inverted]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [list "port:[$net getName]" $inverted]
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[info exists pad_domain($name)]} {
      return [list $pad_domain($name) $inverted]
    }
    switch -glob -- $master {
      sg13g2_buf_* - sg13g2_dlygate* {
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_inv_* {
        set inverted [expr {!$inverted}]
        set net [[$inst findITerm A] getNet]
      }
      sg13g2_*lgcp_* {
        set net [[$inst findITerm CLK] getNet]
      }
      sg13g2_mux2_* {
        set net [[$inst findITerm A0] getNet]
      }
      default {
        return [list "cell:$name" $inverted]
      }
    }
  }
  return [list loop $inverted]
}

# Tell whether a flop is the first stage of a synchronizer
proc first_stage {inst} {
  if {[string match $::scan_first_stage_pattern [$inst getName]]} {
    return 1
  }
  set domain [lindex [clock_root [$inst findITerm CLK]] 0]
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  set clock [$source findITerm CLK]
  if {$clock ne "NULL" && [[$source getMaster] isSequential]} {
    return [expr {[lindex [clock_root $clock] 0] ne $domain}]
  }
  return [string match *tie* [[$source getMaster] getName]]
}

# Order cells along columns, down one and up the next
proc serpentine {items} {
  if {[llength $items] < 3} {
    return $items
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set width [expr {max(1, $x1 - $x0)}]
  set height [expr {max(1, $y1 - $y0)}]
  set columns [expr {max(2, 2 * int(round(sqrt([llength $items] * $width / (3.0 * $height)) / 2.0)))}]
  set column_width [expr {$width / double($columns) + 1}]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach item $items {
      if {int(([lindex $item 1] - $x0) / $column_width) == $column} {
        lappend members $item
      }
    }
    if {$column % 2 == 0} {
      set members [lsort -integer -decreasing -index 2 $members]
    } else {
      set members [lsort -integer -increasing -index 2 $members]
    }
    lappend ordered {*}$members
  }
  return $ordered
}

# Make new nets and cells for the chains
proc make_net {name} {
  set block [ord::get_db_block]
  set base $name
  set count 0
  while {[$block findNet $name] ne "NULL"} {
    set name "${base}_[incr count]"
  }
  return [odb::dbNet_create $block $name]
}

proc make_cell {master_name name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Net on an output pin, made if the pin has none
proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [make_net $name]
    $iterm connect $net
  }
  return $net
}

# Split sinks into groups by location, halving along the longer side
proc split_sinks {sinks groups} {
  if {$groups <= 1 || [llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set first_groups [expr {$groups / 2}]
  set cut [expr {[llength $sinks] * $first_groups / $groups}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first_groups] \
    [split_sinks [lrange $sorted $cut end] [expr {$groups - $first_groups}]]]
}

# Drive sinks from a net through a buffer tree
proc buffer_tree {net sinks prefix} {
  set fanout $::scan_enable_fanout
  if {[llength $sinks] <= $fanout} {
    foreach sink $sinks {
      [lindex $sink 0] connect $net
    }
    return 0
  }
  # Split into as few groups as the levels still needed allow
  set reach $fanout
  while {$reach * $fanout < [llength $sinks]} {
    set reach [expr {$reach * $fanout}]
  }
  set groups [expr {int(ceil([llength $sinks] / double($reach)))}]
  set buffers 0
  foreach group [split_sinks $sinks $groups] {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    incr ::scan_buffer_count
    set buffer [make_cell $::scan_enable_buffer "${prefix}_buf_$::scan_buffer_count" $x $y]
    [$buffer findITerm A] connect $net
    set branch [make_net "${prefix}_$::scan_buffer_count"]
    [$buffer findITerm X] connect $branch
    incr buffers
    incr buffers [buffer_tree $branch $group $prefix]
  }
  return $buffers
}

# Stitch the chains by location
proc stitch_scan_chains {} {
  set block [ord::get_db_block]

  # Sort the scan flops by clock domain and edge
  array set members {}
  set flop_count 0
  foreach inst [$block getInsts] {
    if {![string match $::scan_flop_pattern [[$inst getMaster] getName]]} {
      continue
    }
    lassign [clock_root [$inst findITerm CLK]] domain inverted
    lassign [inst_center $inst] x y
    lappend members($domain) [list $inst $x $y $inverted]
    incr flop_count
  }
  foreach domain [lsort [array names members]] {
    puts "scan: domain $domain has [llength $members($domain)] flops"
  }

  # Share the domains out to the chains
  set planned {}
  foreach {chain domains} $::scan_domain_chains {
    lappend planned {*}$domains
  }
  set extra {}
  foreach domain [lsort [array names members]] {
    if {[lsearch -exact $planned $domain] < 0} {
      lappend extra $domain
      puts "scan: domain $domain joins chain 1, apart from the core by a lockup latch"
    }
  }

  # Split the domain that two chains share by x
  array set segments {}
  foreach domain [lsort -unique $planned] {
    set chains {}
    foreach {chain domains} $::scan_domain_chains {
      if {[lsearch -exact $domains $domain] >= 0} {
        lappend chains $chain
      }
    }
    if {![info exists members($domain)]} {
      error "scan: no flops in domain $domain"
    }
    set sorted [lsort -integer -index 1 $members($domain)]
    set parts [llength $chains]
    set total [llength $sorted]
    for {set part 0} {$part < $parts} {incr part} {
      set from [expr {$total * $part / $parts}]
      set to [expr {$total * ($part + 1) / $parts - 1}]
      lappend segments([lindex $chains $part]) [list $domain [lrange $sorted $from $to]]
    }
  }
  foreach domain $extra {
    lappend segments(1) [list $domain $members($domain)]
  }

  # Order and connect each chain
  set enable_sinks {}
  set stitched 0
  for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
    # Lead with the domain that has falling-edge flops, and those flops first
    # A falling-edge flop behind a rising one would take its bit in the same cycle and drop out
    # as a stage. In front, the hop into the rising flops has half a period of hold margin.
    set leading {}
    set trailing {}
    set falling_domains 0
    foreach segment $segments($chain) {
      lassign $segment domain items
      set falling {}
      set rising {}
      foreach item $items {
        if {[lindex $item 3]} {
          lappend falling $item
        } else {
          lappend rising $item
        }
      }
      set group [list $domain [concat [serpentine $falling] [serpentine $rising]]]
      if {[llength $falling] > 0} {
        lappend leading $group
        incr falling_domains
      } else {
        lappend trailing $group
      }
    }
    if {$falling_domains > 1} {
      error "scan: chain $chain has falling-edge flops in $falling_domains domains"
    }
    set order [concat $leading $trailing]

    # Keep a first synchronizer stage off the chain end
    lassign [lindex $order end] domain items
    set last [expr {[llength $items] - 1}]
    while {$last >= 0 && [first_stage [lindex $items $last 0]]} {
      incr last -1
    }
    if {$last < 0} {
      error "scan: chain $chain ends in a segment of first stages only"
    }
    set tail [lindex $items $last]
    set items [concat [lreplace $items $last $last] [list $tail]]
    lset order end [list $domain $items]

    # Enter from the scan_in pad
    set pad [$block findInst [format $::scan_in_pad_pattern $chain]]
    if {$pad eq "NULL"} {
      error "scan: no pad [format $::scan_in_pad_pattern $chain]"
    }
    set previous [output_net $pad p2c "scan_in_${chain}_core"]
    set previous_inst NULL
    set length 0
    set lockups 0
    foreach segment $order {
      lassign $segment domain items
      if {$previous_inst ne "NULL" && [lindex [clock_root [$previous_inst findITerm CLK]] 1] == 0} {
        set clock [[$previous_inst findITerm CLK] getNet]
        lassign [inst_center $previous_inst] x0 y0
        lassign [inst_center [lindex $items 0 0]] x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        set latch [make_cell $::scan_lockup_latch "scan_lockup_${chain}_$lockups" $x $y]
        set tie [make_cell $::scan_tie_high "scan_lockup_tie_${chain}_$lockups" $x $y]
        set high [output_net $tie L_HI "scan_lockup_high_${chain}_$lockups"]
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm GATE_N] connect $clock
        [$latch findITerm D] connect $previous
        set previous [output_net $latch Q "scan_lockup_${chain}_${lockups}_q"]
        incr lockups
      }
      foreach item $items {
        set inst [lindex $item 0]
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
          $scan_data disconnect
        }
        $scan_data connect $previous
        lassign [inst_center $inst] x y
        lappend enable_sinks [list [$inst findITerm SCE] $x $y]
        set previous [output_net $inst Q "scan_${chain}_q_$length"]
        set previous_inst $inst
        incr length
      }
    }

    # Leave through the scan_out gate
    set gate [$block findInst [format $::scan_out_gate_pattern $chain]]
    if {$gate eq "NULL"} {
      error "scan: no gate [format $::scan_out_gate_pattern $chain]"
    }
    set input [$gate findITerm B]
    set tie_net [$input getNet]
    if {$tie_net ne "NULL"} {
      $input disconnect
      release_tie $tie_net
    }
    $input connect $previous
    puts "scan: chain $chain has $length flops and $lockups lockup latches, ends on [$previous_inst getName]"
    incr stitched $length
  }
  if {$stitched != $flop_count} {
    error "scan: stitched $stitched of $flop_count scan flops"
  }

  # Buffer the scan enable
  set pad [$block findInst $::scan_enable_pad]
  if {$pad eq "NULL"} {
    error "scan: no pad $::scan_enable_pad"
  }
  set root [output_net $pad p2c scan_en_core]
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [inst_center [$iterm getInst]] x y
      lappend enable_sinks [list $iterm $x $y]
      $iterm disconnect
    }
  }
  set ::scan_buffer_count 0
  foreach sink $enable_sinks {
    if {[[lindex $sink 0] getNet] ne "NULL"} {
      [lindex $sink 0] disconnect
    }
  }
  set buffers [buffer_tree $root $enable_sinks scan_en]
  puts "scan: scan enable drives [llength $enable_sinks] pins through $buffers buffers"
}

# Remove a tie cell that drives nothing more
proc release_tie {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match *tie* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
}
