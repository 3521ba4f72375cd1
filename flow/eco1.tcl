# Functional ECO on the routed chip

source [file join [file dirname [file normalize [info script]]] common.tcl]
foreach name {BBM_IN BBM_EDITS BBM_NEW_CELLS BBM_TOUCHED BBM_SDC BBM_SHIFT_SDC} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set start_time [clock seconds]
set out $::env(BBM_OUT)
proc elapsed {} {
  return "[expr {[clock seconds] - $::start_time}] s"
}

# Load the released database with the views of both corners
# The memories have no fast view at -40 C, so theirs at -55 C stands in.
set fast_names {
  stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C
  io_slow_1p08V_3p0V_125C io_fast_1p32V_3p6V_m40C
  bist_slow_1p08V_125C bist_fast_1p32V_m55C
}
set fast_libs [lmap lib $slow_libs { string map $fast_names $lib }]
foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $::env(BBM_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]

# Keep what the router knows of the released wires
# The same layer adjustments as in the routing stage, so that the incremental route sees the
# capacities that the released routes were made with.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Apply the functional patch
# The edit script destroys the replaced cells, creates the new ones unplaced and rewires the cut.
source $::env(BBM_EDITS)
set file [open $::env(BBM_NEW_CELLS)]
set new_names [split [string trim [read $file]] "\n"]
close $file
set new_cells [lmap name $new_names { $block findInst $name }]
if {[lsearch -exact $new_cells NULL] >= 0} {
  error "eco1: the edit script did not create every new cell"
}
puts "eco1: patch applied, [llength $new_cells] cells added, [expr {$start_cells + [llength $new_cells] - [llength [$block getInsts]]}] removed at [elapsed]"
write_db [file join $out patch.odb]
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} [file join $out patch.v]

# Put each new cell at the centre of the cells that it connects
# Cells that connect only to other new cells follow once those have a place.
proc connected_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      set box [$other_inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set unplaced $new_cells
for {set round 0} {$round < 4 && [llength $unplaced]} {incr round} {
  set still {}
  foreach inst $unplaced {
    set centre [connected_centre $inst]
    if {$centre eq {}} {
      lappend still $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set unplaced $still
}
if {[llength $unplaced]} {
  error "eco1: no place found for [lmap inst $unplaced { $inst getName }]"
}

# Clear the fill cells around the new cells
# Only fill cells within the window go, and the finishing stage fills what the new cells leave.
set window [expr {int(6.0 * $dbu)}]
set removed_fill {}
foreach inst $new_cells {
  set location [$inst getLocation]
  set x [lindex $location 0]
  set y [lindex $location 1]
  foreach other [$block getInsts] {
    if {![[$other getMaster] isFiller]} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $x - $window && [$box xMin] < $x + $window && \
        [$box yMax] > $y - $window && [$box yMin] < $y + $window} {
      lappend removed_fill [$other getName]
      odb::dbInst_destroy $other
    }
  }
}
puts "eco1: [llength $removed_fill] fill cells removed around the new cells"

# Legalize the new cells alone
# Every other cell is locked for the legalizer and placed again afterwards, so nothing else moves.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set moves {}
foreach inst $new_cells {
  lappend moves "[$inst getName] [[$inst getMaster] getName] [lmap value [$inst getLocation] { format %.2f [expr {double($value) / $::dbu}] }]"
}
set file [open [file join $out new_cells_placed.txt] w]
puts $file [join $moves "\n"]
close $file
write_db [file join $out place.odb]
puts "eco1: new cells placed at [elapsed]"

# Route the touched nets again
# Every net whose pins changed or moved loses its wires, and the incremental route gives it new
# guides before the detailed router works on it.
set file [open $::env(BBM_TOUCHED)]
set touched [split [string trim [read $file]] "\n"]
close $file
set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco1: touched net $name is missing"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco1: wires of $destroyed of [llength $touched] touched nets removed"
global_route -end_incremental -congestion_report_file [file join $out congestion.rpt]
write_db [file join $out groute.odb]

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc [file join $out route_drc.rpt] -verbose 1
set violations [detailed_route_num_drvs]
puts "eco1: detailed route with $violations violations at [elapsed]"

# Repair antennas on the new wires
set antennas [check_antennas -report_file [file join $out antenna.rpt]]
if {$antennas > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  check_placement
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc [file join $out route_drc.rpt] -verbose 1
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas -report_file [file join $out antenna.rpt]]
}
puts "eco1: $violations router violations and $antennas antenna violations after repair at [elapsed]"
if {$violations > 0 || $antennas > 0} {
  error "eco1: the routed patch is not clean, see [file join $out route_drc.rpt] and antenna.rpt"
}
write_db [file join $out route.odb]
puts "eco1: done in [elapsed]"
