# ECO 2 on spare cells of the release 1.3 base

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
foreach name {BBM_DEF BBM_SPARES BBM_OUT} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set start_time [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::start_time}] s"
}
set out $::env(BBM_OUT)

# ECO layers
# The patch is routed on Metal2 to Metal4 and reaches the cells' pins on Metal1. TopMetal1 and
# TopMetal2 keep the base's wires, vias and fill.
set eco_bottom_layer Metal2
set eco_top_layer Metal4
set eco_fanout_limit 8

# Read the base as a scratch design from its DEF
# The router cannot be kept off wires that it may route, so every net that the patch leaves alone
# is turned into special wiring here, and only the patched nets are routed. Their wiring goes back
# into the base's DEF by splice.py.
read_physical_views
read_def $::env(BBM_DEF)
set block [ord::get_db_block]
set db [ord::get_db]

# Find a register by its name in the RTL
proc register_inst {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match "${name}\$_*" [$inst getName]] || [$inst getName] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco2: expected one register $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco2: [$inst getName]/$pin has no net"
  }
  return $net
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets of a register's output, through the buffers after it
proc buffered_nets {net} {
  set nets [list $net]
  set walk [list $net]
  while {[llength $walk]} {
    set walk [lassign $walk current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set next [pin_net $inst X]
        lappend nets $next
        lappend walk $next
      }
    }
  }
  return $nets
}

# Resolve the patch on the base's netlist
# ended_mark_error loads the ended period's marker error through a hold multiplexer. The patch
# ORs marker_wrong into the multiplexer's data input, which period_mark_error drives. marker_wrong
# is the D input of mark_error, which loads it on every cycle.
set ended [register_inst u_core.u_run_control.ended_mark_error]
set period [register_inst u_core.u_run_control.period_mark_error]
set marker [register_inst u_core.u_run_control.mark_error]
set marker_wrong [pin_net $marker D]
set period_nets [buffered_nets [pin_net $period Q]]

# Walk back from the held register's D input to the multiplexer pin on period_mark_error
set load_iterm {}
set walk [list [pin_net $ended D]]
for {set depth 0} {$depth < 4 && [llength $walk] && $load_iterm eq {}} {incr depth} {
  set next {}
  foreach net $walk {
    set driver [net_driver_iterm $net]
    if {$driver eq "NULL"} {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[lsearch -exact $period_nets [$iterm getNet]] >= 0} {
        set load_iterm $iterm
      } else {
        lappend next [$iterm getNet]
      }
    }
  }
  set walk $next
}
if {$load_iterm eq {}} {
  error "eco2: no pin on period_mark_error in the input cone of [$ended getName]"
}
set load_inst [$load_iterm getInst]
set load_pin "[$load_inst getName]/[[$load_iterm getMTerm] getName]"
set period_net [$load_iterm getNet]
puts "eco2: period_mark_error reaches [$ended getName] at $load_pin on [$period_net getName]"
puts "eco2: marker_wrong is [$marker_wrong getName], the D input of [$marker getName]"

# Count the loads of marker_wrong
set loads 0
foreach iterm [$marker_wrong getITerms] {
  if {[$iterm isInputSignal]} {
    incr loads
  }
}
if {$loads + 1 > $eco_fanout_limit} {
  error "eco2: [$marker_wrong getName] has $loads loads, so the new one needs the island's buffer"
}

# Read the spare tables
proc read_table {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  set header [split [lindex $lines 0] \t]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set row {}
    foreach key $header value [split $line \t] {
      dict set row $key $value
    }
    lappend rows $row
  }
  if {![llength $rows]} {
    error "eco2: $path has no rows"
  }
  return $rows
}
set islands [read_table [file join $::env(BBM_SPARES) islands.tsv]]
set spare_cells [read_table [file join $::env(BBM_SPARES) cells.tsv]]

# Bind the OR gate to the spare OR2 of the island nearest to the multiplexer
lassign [[$load_inst getBBox] xMin] load_x0
set load_box [$load_inst getBBox]
set load_x [microns [expr {([$load_box xMin] + [$load_box xMax]) / 2}]]
set load_y [microns [expr {([$load_box yMin] + [$load_box yMax]) / 2}]]
set nearest {}
foreach island $islands {
  set distance [expr {hypot([dict get $island x_um] - $load_x, [dict get $island y_um] - $load_y)}]
  lappend nearest [list $distance [dict get $island island]]
}
set spare {}
foreach item [lsort -real -index 0 $nearest] {
  lassign $item distance island
  foreach cell $spare_cells {
    if {[dict get $cell island] eq $island && [dict get $cell master] eq "sg13g2_or2_1"} {
      set inst [$block findInst [dict get $cell name]]
      if {$inst eq "NULL"} {
        error "eco2: spare [dict get $cell name] is missing"
      }
      set tied 1
      foreach pin {A B} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || ![string match "spare_${island}_low_*" [$net getName]]} {
          set tied 0
        }
      }
      if {$tied && [[$inst findITerm X] getNet] eq "NULL"} {
        set spare $inst
        set spare_island $island
        set spare_distance $distance
        break
      }
    }
  }
  if {$spare ne {}} {
    break
  }
}
if {$spare eq {}} {
  error "eco2: no free spare OR2 in any island"
}
set tie_nets [lsort -unique [list [[$spare findITerm A] getNet] [[$spare findITerm B] getNet]]]
set spare_box [$spare getBBox]
set spare_x [microns [expr {([$spare_box xMin] + [$spare_box xMax]) / 2}]]
set spare_y [microns [expr {([$spare_box yMin] + [$spare_box yMax]) / 2}]]
puts [format "eco2: %s of island %s, %.1f um from the island's centre to %s, the cell %.1f um from it" \
  [$spare getName] $spare_island $spare_distance [$load_inst getName] [expr {hypot($spare_x - $load_x, $spare_y - $load_y)}]]

# Connect the spare
set new_net_name u_core.u_run_control.ended_mark_error_eco2
set new_net [odb::dbNet_create $block $new_net_name]
[$spare findITerm A] disconnect
[$spare findITerm A] connect $period_net
[$spare findITerm X] connect $new_net
$load_iterm disconnect
$load_iterm connect $new_net
set changed [list $period_net $marker_wrong {*}$tie_nets $new_net]
puts "eco2: nets changed [join [lmap net $changed { $net getName }] {, }]"

[$spare findITerm B] disconnect
[$spare findITerm B] connect $marker_wrong

# Turn every other net's wiring into special wiring
# Each wire shape becomes a special box on its layer, and each via a special via at its origin.
set routed $changed
set shape [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
set held_nets {}
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $routed $net] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    odb::dbWireShapeItr_begin $iterator $wire
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held_nets $net
}
puts "eco2: [llength $held_nets] nets held as special wiring with $boxes shapes at [elapsed]"

# Layers of a net's wiring
proc wire_layers {net} {
  set wire [$net getWire]
  set layers {}
  if {$wire eq "NULL"} {
    return $layers
  }
  set shape [odb::new_dbShape]
  set iterator [odb::new_dbWireShapeItr]
  odb::dbWireShapeItr_begin $iterator $wire
  while {[odb::dbWireShapeItr_next $iterator $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        dict incr layers [$layer getName]
      }
    } else {
      dict incr layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort [dict keys $layers]]
}

# Route the changed nets on their wiring
# The router keeps the wiring that lies within its layers and mends the rest: the stubs left at
# the pins that changed net, and the ways to the spare's pins. A net with wiring above its top
# layer (marker_wrong has some on Metal5) is routed anew, since the router cannot keep it while
# it adds a pin.
foreach net $routed {
  puts "eco2: [$net getName] before on [join [wire_layers $net] {, }]"
}
read_liberty [lindex $slow_libs 0]
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route -verbose
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
  -output_drc [file join $out route_drc.rpt] -verbose 1
set violations [detailed_route_num_drvs]
puts "eco2: changed nets routed with $violations violations at [elapsed]"
set allowed [lmap layer {Metal1 Metal2 Metal3 Metal4} { string cat $layer }]
set stray 0
foreach net $routed {
  set layers [wire_layers $net]
  puts "eco2: [$net getName] after on [join $layers {, }]"
  foreach layer $layers {
    if {[lsearch -exact $allowed $layer] < 0} {
      incr stray
    }
  }
}

# Check the antennas of the changed nets
set antennas 0
foreach net $routed {
  incr antennas [check_antennas -net [$net getName]]
}
puts "eco2: $antennas antenna violations on the changed nets"

# Record the patch
set record [open [file join $out patch.tsv] w]
puts $record [join {item name master island distance_um pins} \t]
puts $record [join [list spare [$spare getName] [[$spare getMaster] getName] $spare_island [format %.1f $spare_distance] \
  "A=[$period_net getName];B=[$marker_wrong getName];X=$new_net_name"] \t]
puts $record [join [list load $load_pin [[$load_inst getMaster] getName] - - "[[$load_iterm getMTerm] getName]=$new_net_name"] \t]
foreach net $changed {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  puts $record [join [list net [$net getName] - - - [join $pins ";"]] \t]
}
close $record
set file [open [file join $out changed_nets.txt] w]
puts $file [join [lmap net $changed { $net getName }] \n]
close $file

# Drop the held wiring and write the routed nets
# Odd special boxes cannot be written to DEF, and splice.py takes the held nets from the base.
foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def [file join $out scratch.def]
if {$violations || $antennas || $stray} {
  error "eco2: $violations router violations, $antennas antenna violations and $stray layers outside Metal1 to $eco_top_layer on the changed nets"
}
puts "eco2: done in [elapsed]"
