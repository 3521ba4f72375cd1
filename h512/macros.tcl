# Macro placement of the derivative

# IHP SRAM pins all lie on the bottom edge: R0 (N) faces them south and
# MX (FS) faces them north. Macros are never turned by 90 degrees. The two
# halves of each memory face each other across their read registers.
set macro_plan {
  u_acc_ph0_high  RM_IHPSG13_2P_256x32_c2_bm_bist  R0
  u_acc_ph0_low   RM_IHPSG13_2P_256x32_c2_bm_bist  MX
  u_acc_ch0_high  RM_IHPSG13_2P_256x32_c2_bm_bist  R0
  u_acc_ch0_low   RM_IHPSG13_2P_256x32_c2_bm_bist  MX
  u_acc_ph1_high  RM_IHPSG13_2P_256x32_c2_bm_bist  R0
  u_acc_ph1_low   RM_IHPSG13_2P_256x32_c2_bm_bist  MX
  u_acc_ch1_high  RM_IHPSG13_2P_256x32_c2_bm_bist  R0
  u_acc_ch1_low   RM_IHPSG13_2P_256x32_c2_bm_bist  MX
  u_tpl_low       RM_IHPSG13_1P_256x48_c2_bm_bist  MX
  u_tpl_high      RM_IHPSG13_1P_256x48_c2_bm_bist  R0
  u_gbl_low       RM_IHPSG13_1P_256x48_c2_bm_bist  MX
  u_gbl_high      RM_IHPSG13_1P_256x48_c2_bm_bist  R0
  u_snap_low      RM_IHPSG13_1P_256x32_c2_bm_bist  MX
  u_snap_high     RM_IHPSG13_1P_256x32_c2_bm_bist  R0
}

# Core edges
set macro_block [ord::get_db_block]
set core_box [$macro_block getCoreArea]
set core_x0 [microns [$core_box xMin]]
set core_y0 [microns [$core_box yMin]]
set core_x1 [microns [$core_box xMax]]
set core_y1 [microns [$core_box yMax]]

# Find each macro by its master and unit name
array set macro_inst {}
foreach {role master orient} $macro_plan {
  set found {}
  foreach inst [instances_of $master] {
    if {[regexp "(^|\[./\])${role}(\[./\]|\$)" [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: expected one $master named like $role, found [llength $found]"
  }
  set macro_inst($role) [lindex $found 0]
}
set planned {}
foreach role [array names macro_inst] {
  lappend planned $macro_inst($role)
}
foreach inst [instances_of RM_IHPSG13_*] {
  if {[lsearch -exact $planned $inst] < 0} {
    error "macros: [$inst getName] has no place in the macro plan"
  }
}

# Size of a planned macro
proc macro_width {role} {
  return [microns [[$::macro_inst($role) getMaster] getWidth]]
}

proc macro_height {role} {
  return [microns [[$::macro_inst($role) getMaster] getHeight]]
}

# Snap positions to the sites and rows
set row_step [microns [[find_site $core_site] getHeight]]
set site_step [microns [[find_site $core_site] getWidth]]
proc snap_x {x direction} {
  set steps [expr {($x - $::core_x0) / $::site_step}]
  return [expr {$::core_x0 + $::site_step * [snap_steps $steps $direction]}]
}
proc snap_y {y direction} {
  set steps [expr {($y - $::core_y0) / $::row_step}]
  return [expr {$::core_y0 + $::row_step * [snap_steps $steps $direction]}]
}
proc snap_steps {steps direction} {
  if {$direction eq "down"} {
    return [expr {floor($steps + 1e-6)}]
  }
  return [expr {ceil($steps - 1e-6)}]
}

# Stack one facing pair downwards from its top edge, returning the pair's bottom edge
proc stack_pair {high low x top} {
  set ::macro_x($high) $x
  set ::macro_y($high) [snap_y [expr {$top - [macro_height $high]}] down]
  set ::macro_x($low) $x
  set ::macro_y($low) [snap_y [expr {$::macro_y($high) - $::macro_face_channel - [macro_height $low]}] down]
  return $::macro_y($low)
}

# Stack one facing pair upwards from its bottom edge, returning the pair's top edge
proc rise_pair {low high x bottom} {
  set ::macro_x($low) $x
  set ::macro_y($low) [snap_y $bottom up]
  set ::macro_x($high) $x
  set ::macro_y($high) [snap_y [expr {$::macro_y($low) + [macro_height $low] + $::macro_face_channel}] up]
  return [expr {$::macro_y($high) + [macro_height $high]}]
}

# Sums: one column a bank in the north-east, bank 1 at the east edge
set sum_width [macro_width u_acc_ph1_high]
set sum_x(1) [snap_x [expr {$core_x1 - $macro_edge_gap - $sum_width}] down]
set sum_x(0) [snap_x [expr {$sum_x(1) - $sum_column_channel - $sum_width}] down]
foreach bank {0 1} {
  set top [expr {$core_y1 - $macro_edge_gap}]
  set bottom [stack_pair u_acc_ph${bank}_high u_acc_ph${bank}_low $sum_x($bank) $top]
  stack_pair u_acc_ch${bank}_high u_acc_ch${bank}_low $sum_x($bank) [expr {$bottom - $macro_back_channel}]
}

# Template and gain pairs side by side on the south edge, east of the keep-out
set south_y [expr {$core_y0 + $macro_edge_gap}]
set tpl_x [snap_x [expr {$core_x0 + $keepout_size + $macro_back_channel}] up]
set south_top [rise_pair u_tpl_low u_tpl_high $tpl_x $south_y]
set gbl_x [snap_x [expr {$tpl_x + [macro_width u_tpl_low] + $macro_back_channel}] up]
rise_pair u_gbl_low u_gbl_high $gbl_x $south_y

# Snapshot pair at the south of the front end, over the keep-out
# The pair is wider than the keep-out, so it also clears the template pair by a channel.
set snapshot_x [snap_x [expr {$core_x0 + $macro_edge_gap}] up]
set snapshot_y [expr {max($core_y0 + $keepout_size, $south_top) + $macro_back_channel}]
rise_pair u_snap_low u_snap_high $snapshot_x $snapshot_y

# Place them
foreach {role master orient} $macro_plan {
  set inst $macro_inst($role)
  $inst setOrient $orient
  $inst setLocation [dbu $macro_x($role)] [dbu $macro_y($role)]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set macro_box($role) [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  puts [format "macros: %-14s %-32s %-4s at (%.2f, %.2f) to (%.2f, %.2f)" $role $master $orient {*}$macro_box($role)]
}

# Check the macros against the core, the keep-out and each other
set keepout_corners [list $core_x0 $core_y0 [expr {$core_x0 + $keepout_size}] [expr {$core_y0 + $keepout_size}]]
set roles [array names macro_box]
foreach role $roles {
  lassign $macro_box($role) x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    error "macros: $role leaves the core"
  }
  lassign $keepout_corners kx0 ky0 kx1 ky1
  if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
    error "macros: $role overlaps the keep-out"
  }
}
foreach first $roles {
  foreach second $roles {
    if {[string compare $first $second] >= 0} {
      continue
    }
    lassign $macro_box($first) ax0 ay0 ax1 ay1
    lassign $macro_box($second) bx0 by0 bx1 by1
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    set gap [expr {max($gap_x, $gap_y)}]
    if {$gap < $macro_min_channel - 0.01} {
      error [format "macros: %s and %s are %.2f um apart, under %.0f um" $first $second $gap $macro_min_channel]
    }
  }
}

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Block the channel between the backs of the phase and charge pairs of each bank
# Where the pairs reach the core edge, the channel is blocked up to that edge, since the strips
# below block the rest of the edge and would leave its end a pocket that no spare island reaches.
foreach bank {0 1} {
  lassign $macro_box(u_acc_ph${bank}_low) x0 y0 x1 y1
  lassign $macro_box(u_acc_ch${bank}_high) bx0 by0 bx1 by1
  if {$x0 - $macro_edge_gap - 0.01 <= $core_x0} {
    set x0 $core_x0
  }
  if {$x1 + $macro_edge_gap + 0.01 >= $core_x1} {
    set x1 $core_x1
  }
  create_blockage -region [list $x0 $by1 $x1 $y0]
}

# Block the strips between the macros and the core edge
foreach role [array names macro_box] {
  lassign $macro_box($role) x0 y0 x1 y1
  set strips {}
  if {$x0 - $macro_edge_gap - 0.01 <= $core_x0} {
    lappend strips [list $core_x0 $y0 $x0 $y1]
  }
  if {$x1 + $macro_edge_gap + 0.01 >= $core_x1} {
    lappend strips [list $x1 $y0 $core_x1 $y1]
  }
  if {$y1 + $macro_edge_gap + 0.01 >= $core_y1} {
    lappend strips [list $x0 $y1 $x1 $core_y1]
  }
  if {$y0 - $macro_edge_gap - 0.01 <= $core_y0} {
    lappend strips [list $x0 $core_y0 $x1 $y0]
  }
  foreach strip $strips {
    create_blockage -region $strip
  }
}
