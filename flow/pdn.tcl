# Power grid

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid fed from the core supply pads
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $tm1_strap_width \
  -pitch $tm1_strap_pitch -offset $tm1_strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $tm2_strap_width \
  -pitch $tm2_strap_pitch -offset $tm2_strap_offset -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 across the Metal4 supply pins
define_pdn_grid -macro -name sram_grid -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $m5_strap_width \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# Links from the core supply pads to the ring
# Inside a pad the vss bus on TopMetal1 lies nearest the core, so a VDD link on TopMetal1 would
# short it. VDD links run on TopMetal2 from the pad's own TopMetal2 shape. VSS links run on
# TopMetal1 to the TopMetal2 ring sides of the north and south, and on TopMetal2 with vias down to
# the bus on the west and east, where the ring sides are TopMetal1.
set supply_block [ord::get_db_block]
set supply_tech [[ord::get_db] getTech]
set link_spacing {TopMetal1 1.64 TopMetal2 5.0}

# Box helpers
proc box_of {sbox} {
  return [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_and {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

# Ring side of a net next to a pad side
proc ring_side {net side} {
  set best {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "RING"} {
        continue
      }
      set box [box_of $sbox]
      lassign $box x0 y0 x1 y1
      set horizontal [expr {($x1 - $x0) > ($y1 - $y0)}]
      switch $side {
        south { set key [expr {$horizontal ? -$y0 : {}}] }
        north { set key [expr {$horizontal ? $y1 : {}}] }
        west { set key [expr {$horizontal ? {} : -$x0}] }
        east { set key [expr {$horizontal ? {} : $x1}] }
      }
      if {$key ne {} && ($best eq {} || $key > [lindex $best 0])} {
        set best [list $key $box [[$sbox getTechLayer] getName]]
      }
    }
  }
  if {$best eq {}} {
    error "pdn: no $side ring side for [$net getName]"
  }
  return [lrange $best 1 2]
}

# Take an interval out of a list of free intervals
proc take_out {free from to} {
  set left {}
  foreach stretch $free {
    lassign $stretch start end
    if {$to <= $start || $from >= $end} {
      lappend left $stretch
      continue
    }
    if {$from > $start} {
      lappend left [list $start $from]
    }
    if {$to < $end} {
      lappend left [list $to $end]
    }
  }
  return $left
}

# Widest stretch along the pad edge that shapes of other nets leave free
proc free_stretch {box layer_name net along} {
  set spacing [dbu [dict get $::link_spacing $layer_name]]
  lassign $box x0 y0 x1 y1
  if {$along eq "x"} {
    set free [list [list $x0 $x1]]
  } else {
    set free [list [list $y0 $y1]]
  }
  foreach other [$::supply_block getNets] {
    if {$other eq $net || ![$other isSpecial]} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} {
          continue
        }
        lassign [box_of $sbox] ox0 oy0 ox1 oy1
        set grown [list [expr {$ox0 - $spacing}] [expr {$oy0 - $spacing}] [expr {$ox1 + $spacing}] [expr {$oy1 + $spacing}]]
        if {![boxes_overlap $box $grown]} {
          continue
        }
        lassign $grown gx0 gy0 gx1 gy1
        set free [expr {$along eq "x" ? [take_out $free $gx0 $gx1] : [take_out $free $gy0 $gy1]}]
      }
    }
  }
  set best {}
  foreach stretch $free {
    if {$best eq {} || [lindex $stretch 1] - [lindex $stretch 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $stretch
    }
  }
  return $best
}

# Array of TopVia2 cuts over an overlap of the two top metals
# The enclosure is the larger of the two technology views' via rules.
proc top_via {swire box name} {
  set cut [dbu 0.9]
  set space [dbu 1.06]
  set enclosure [dbu 0.55]
  lassign $box x0 y0 x1 y1
  # The array is centred on the box, so the box is cut to the kit's 5 nm grid with its centre on it,
  # which puts every cut edge on the grid
  set grid 5
  set x0 [expr {int(ceil(double($x0) / $grid)) * $grid}]
  set y0 [expr {int(ceil(double($y0) / $grid)) * $grid}]
  set x1 [expr {int(floor(double($x1) / $grid)) * $grid}]
  set y1 [expr {int(floor(double($y1) / $grid)) * $grid}]
  if {(($x0 + $x1) / $grid) % 2} {
    set x1 [expr {$x1 - $grid}]
  }
  if {(($y0 + $y1) / $grid) % 2} {
    set y1 [expr {$y1 - $grid}]
  }
  set columns [expr {($x1 - $x0 - 2 * $enclosure + $space) / ($cut + $space)}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure + $space) / ($cut + $space)}]
  if {$columns < 1 || $rows < 1} {
    error "pdn: no room for a via at $box"
  }
  set params [odb::new_dbViaParams]
  $params setBottomLayer [$::supply_tech findLayer TopMetal1]
  $params setCutLayer [$::supply_tech findLayer TopVia2]
  $params setTopLayer [$::supply_tech findLayer TopMetal2]
  $params setXCutSize $cut
  $params setYCutSize $cut
  $params setXCutSpacing $space
  $params setYCutSpacing $space
  $params setXBottomEnclosure $enclosure
  $params setYBottomEnclosure $enclosure
  $params setXTopEnclosure $enclosure
  $params setYTopEnclosure $enclosure
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  set via [odb::dbVia_create $::supply_block $name]
  $via setViaParams $params
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

# Parts of a via box that keep clear of the TopVia2 arrays already drawn
# The ring corners and the straps that end on the ring carry arrays of their own. Cuts of a link's
# array over them would overlap theirs off grid or stand too close, so the link's array is split
# around them.
proc via_boxes {box along} {
  set space [dbu 1.06]
  set smallest [dbu [expr {0.9 + 2 * 0.55}]]
  lassign $box x0 y0 x1 y1
  if {$along eq "x"} {
    set free [list [list $x0 $x1]]
  } else {
    set free [list [list $y0 $y1]]
  }
  foreach net [$::supply_block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne "TopMetal1"} {
          continue
        }
        lassign [box_of $sbox] ox0 oy0 ox1 oy1
        set grown [list [expr {$ox0 - $space}] [expr {$oy0 - $space}] [expr {$ox1 + $space}] [expr {$oy1 + $space}]]
        if {![boxes_overlap $box $grown]} {
          continue
        }
        lassign $grown gx0 gy0 gx1 gy1
        set free [expr {$along eq "x" ? [take_out $free $gx0 $gx1] : [take_out $free $gy0 $gy1]}]
      }
    }
  }
  set boxes {}
  foreach stretch $free {
    lassign $stretch from to
    if {$to - $from < $smallest} {
      continue
    }
    if {$along eq "x"} {
      lappend boxes [list $from $y0 $to $y1]
    } else {
      lappend boxes [list $x0 $from $x1 $to]
    }
  }
  return $boxes
}

# Draw the arrays of one finger over an overlap of the two top metals, and count them
# A finger over a ring corner may find no room between the corner's arrays; the link as a whole
# must find some.
proc link_vias {swire box along name} {
  set index 0
  foreach part [via_boxes $box $along] {
    top_via $swire $part ${name}_$index
    incr index
  }
  return $index
}

# Split a link's stretch into fingers
# Fingers of at most link_finger_width with link_finger_gap between them, on the 5 nm grid, so that
# no link, with the ring side and the pad's bus that it crosses, is wide enough to need slits, and no
# two fingers stand closer than TM2.bR allows beside their long run. Covers are the spans across the
# link of the net's own shapes on the link's layer, such as the ring side or a strap that ends over
# the link: a gap lies wholly inside a cover or clear of it, since a cover's edge inside a gap
# would leave a notch narrower than the layer's spacing. The fingers are as equal as the covers
# allow, and as few as fit.
proc fingers {from to covers} {
  set grid 5
  set most [dbu $::link_finger_width]
  set gap [dbu $::link_finger_gap]
  # Narrower fingers would hold too few vias
  set least [dbu 5]
  set first [expr {int(ceil(double($to - $from + $gap) / ($most + $gap)))}]
  for {set count $first} {$count <= $first + 3} {incr count} {
    set result {}
    set start $from
    for {set index 1} {$index < $count} {incr index} {
      # Aim at equal fingers over what is left, within the width limits of this finger
      set left [expr {$count - $index + 1}]
      set aim [expr {$start + ($to - $start - ($left - 1) * $gap) / $left}]
      set low [expr {$start + $least}]
      set high [expr {min($start + $most, $to - ($left - 1) * ($least + $gap))}]
      set candidates [list $aim $low $high]
      foreach cover $covers {
        lassign $cover a b
        lappend candidates [expr {$a - $gap}] $a [expr {$b - $gap}] $b
      }
      set best {}
      foreach place $candidates {
        set place [expr {$place >= 0 ? $place / $grid * $grid : -((-$place + $grid - 1) / $grid * $grid)}]
        if {$place < $low || $place > $high} {
          continue
        }
        set clear 1
        foreach cover $covers {
          lassign $cover a b
          if {($place > $a - $gap && $place < $a) || ($place > $b - $gap && $place < $b)} {
            set clear 0
            break
          }
        }
        if {$clear && ($best eq {} || abs($place - $aim) < abs($best - $aim))} {
          set best $place
        }
      }
      if {$best eq {}} {
        break
      }
      lappend result [list $start $best]
      set start [expr {$best + $gap}]
    }
    if {[llength $result] == $count - 1 && $to - $start >= $least && $to - $start <= $most} {
      lappend result [list $start $to]
      return $result
    }
  }
  error "pdn: no split of [microns [expr {$to - $from}]] um into fingers clears the net's own shapes"
}

# Spans across a link of its net's own shapes on the link's layer that overlap the link
proc link_covers {net layer_name link along} {
  set covers {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} {
        continue
      }
      set box [box_of $sbox]
      if {![boxes_overlap $box $link]} {
        continue
      }
      lassign $box x0 y0 x1 y1
      lappend covers [expr {$along eq "x" ? [list $x0 $x1] : [list $y0 $y1]}]
    }
  }
  return $covers
}

# Link one supply pad to its ring side
proc link_pad {pad side net_name pin_name} {
  set net [$::supply_block findNet $net_name]
  set pad_box [box_of [$pad getBBox]]
  lassign [ring_side $net $side] ring ring_layer
  set vertical [expr {$side eq "north" || $side eq "south"}]
  set link_layer [expr {$net_name eq "VDD" || !$vertical ? "TopMetal2" : "TopMetal1"}]
  set land_layer [expr {$net_name eq "VDD" ? "TopMetal2" : "TopMetal1"}]

  # Pick the pin shape nearest the core on the landing layer
  set land {}
  set land_distance {}
  foreach geometry [[$pad findITerm $pin_name] getGeometries] {
    lassign $geometry layer box
    if {[$layer getName] ne $land_layer} {
      continue
    }
    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign $shape x0 y0 x1 y1
    switch $side {
      south { set distance [expr {[lindex $pad_box 3] - $y1}] }
      north { set distance [expr {$y0 - [lindex $pad_box 1]}] }
      west { set distance [expr {[lindex $pad_box 2] - $x1}] }
      east { set distance [expr {$x0 - [lindex $pad_box 0]}] }
    }
    if {$land eq {} || $distance < $land_distance} {
      set land $shape
      set land_distance $distance
    }
  }
  if {$land eq {}} {
    error "pdn: [$pad getName] has no $land_layer shape on $pin_name"
  }

  # Span from the pin shape to the far edge of the ring side
  # The pin shapes run to the pad's edges, next to the neighbouring pads' obstructions, so the link
  # keeps its layer's spacing inside the pad's own outline.
  lassign $land lx0 ly0 lx1 ly1
  lassign $ring rx0 ry0 rx1 ry1
  lassign $pad_box pad_x0 pad_y0 pad_x1 pad_y1
  set inset [dbu [dict get $::link_spacing $link_layer]]
  if {$vertical} {
    set lx0 [expr {max($lx0, $pad_x0 + $inset)}]
    set lx1 [expr {min($lx1, $pad_x1 - $inset)}]
    set span [list $lx0 [expr {min($ly0, $ry0)}] $lx1 [expr {max($ly1, $ry1)}]]
    set stretch [free_stretch $span $link_layer $net x]
    set link [list [lindex $stretch 0] [lindex $span 1] [lindex $stretch 1] [lindex $span 3]]
  } else {
    set ly0 [expr {max($ly0, $pad_y0 + $inset)}]
    set ly1 [expr {min($ly1, $pad_y1 - $inset)}]
    set span [list [expr {min($lx0, $rx0)}] $ly0 [expr {max($lx1, $rx1)}] $ly1]
    set stretch [free_stretch $span $link_layer $net y]
    set link [list [lindex $span 0] [lindex $stretch 0] [lindex $span 2] [lindex $stretch 1]]
  }
  if {$stretch eq {} || [lindex $stretch 1] - [lindex $stretch 0] < [dbu 10]} {
    error "pdn: no room to link [$pad getName] to the $net_name ring"
  }

  # Draw the link as fingers, each with its vias
  set swire [odb::dbSWire_create $net ROUTED]
  set along [expr {$vertical ? "x" : "y"}]
  set finger_list [fingers {*}$stretch [link_covers $net $link_layer $link $along]]
  set index 0
  set links {}
  set ring_arrays 0
  set land_arrays 0
  foreach finger $finger_list {
    lassign $finger from to
    if {$vertical} {
      set part [list $from [lindex $link 1] $to [lindex $link 3]]
    } else {
      set part [list [lindex $link 0] $from [lindex $link 2] $to]
    }
    lappend links $part
    lassign $part x0 y0 x1 y1
    odb::dbSBox_create $swire [$::supply_tech findLayer $link_layer] $x0 $y0 $x1 $y1 STRIPE
    if {$ring_layer ne $link_layer} {
      incr ring_arrays [link_vias $swire [box_and $part $ring] $along "[$pad getName]_ring_via_$index"]
    }
    if {$land_layer ne $link_layer} {
      incr land_arrays [link_vias $swire [box_and $part $land] $along "[$pad getName]_pin_via_$index"]
    }
    incr index
  }
  if {($ring_layer ne $link_layer && !$ring_arrays) || ($land_layer ne $link_layer && !$land_arrays)} {
    error "pdn: other vias leave no room to join the link of [$pad getName]"
  }

  # Pin the net where the fingers land on the pad, on the pad's own layer for every pad of the net
  set bterm [$::supply_block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach part $links {
    lassign [box_and $part $land] px0 py0 px1 py1
    odb::dbBox_create $bpin [$::supply_tech findLayer $land_layer] $px0 $py0 $px1 $py1
  }
  $bpin setPlacementStatus FIRM
  set widths {}
  foreach finger $finger_list {
    lappend widths [format %.2f [microns [expr {[lindex $finger 1] - [lindex $finger 0]}]]]
  }
  puts [format "pdn: %s linked to the %s ring on %s, %.1f um across, fingers of %s um" [$pad getName] \
    $net_name $link_layer [microns [expr {[lindex $stretch 1] - [lindex $stretch 0]}]] [join $widths {, }]]
}

# Link the core supply pads
foreach {side slot name master} $pad_order {
  switch $master {
    sg13g2_IOPadVdd { link_pad [$supply_block findInst $name] $side VDD vdd }
    sg13g2_IOPadVss { link_pad [$supply_block findInst $name] $side VSS vss }
  }
}

# Pin the pad ring supplies on their own pads
# The I/O supplies run in the pads alone, joined by abutment, so their only terminals are these.
foreach {net_name master pin} {IOVDD sg13g2_IOPadIOVdd iovdd IOVSS sg13g2_IOPadIOVss iovss} {
  set net [$supply_block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach pad [instances_of $master] {
    pin_on_pad $bterm [$pad findITerm $pin] $signal_layer_top
  }
}

# Check that every supply net hangs together
foreach net {VDD VSS IOVDD IOVSS} {
  check_power_grid -net $net -floorplanning
}
