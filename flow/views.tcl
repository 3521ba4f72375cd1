# Hand-off views

source [file join [file dirname [file normalize [info script]]] common.tcl]
foreach name {BBM_IN BBM_VIEW BBM_HANDOFF BBM_TOP} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set start_time [clock seconds]
set view $::env(BBM_VIEW)
set handoff $::env(BBM_HANDOFF)
set top $::env(BBM_TOP)
file mkdir $handoff

# Stop unless a view is there and not empty
proc check_written {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "views: $path was not written"
  }
  puts "views: wrote $path ([file size $path] bytes)"
}

# Read the libraries of one corner
# The memories have no fast view at -40 C, so theirs at -55 C stands in.
set corner_names {
  layout {}
  slow {}
  typ {stdcell_slow_1p08V_125C stdcell_typ_1p20V_25C io_slow_1p08V_3p0V_125C io_typ_1p2V_3p3V_25C
       bist_slow_1p08V_125C bist_typ_1p20V_25C}
  fast {stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C io_slow_1p08V_3p0V_125C io_fast_1p32V_3p6V_m40C
        bist_slow_1p08V_125C bist_fast_1p32V_m55C}
}
if {![dict exists $corner_names $view]} {
  error "views: BBM_VIEW $view is none of [dict keys $corner_names]"
}
set libs [lmap lib $slow_libs { string map [dict get $corner_names $view] $lib }]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(BBM_IN)
set block [ord::get_db_block]

if {$view eq "layout"} {
  foreach name {BBM_SDC BBM_SHIFT_SDC} {
    if {![info exists ::env($name)]} {
      error "environment variable $name is not set"
    }
  }

  # Write the netlists without the row fill
  set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  set netlist [file join $handoff $top.v]
  write_verilog -remove_cells $fill_cells $netlist
  check_written $netlist
  set power_netlist [file join $handoff ${top}_power.v]
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $power_netlist
  check_written $power_netlist

  # Read both modes on the final netlist, then hand over the files as sign-off reads them
  read_sdc -mode func $::env(BBM_SDC)
  read_sdc -mode shift $::env(BBM_SHIFT_SDC)
  foreach {mode sdc} [list func $::env(BBM_SDC) shift $::env(BBM_SHIFT_SDC)] {
    set copy [file join $handoff ${top}_$mode.sdc]
    file copy -force $sdc $copy
    check_written $copy
  }

  # List the bond pads
  set die [$block getDieArea]
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  set bond_rows {}
  foreach inst [instances_of $bond_pad_master] {
    set box [$inst getBBox]
    set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
    set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
    set net [[$inst findITerm pad] getNet]
    if {$net eq "NULL"} {
      error "views: bond pad [$inst getName] is on no net"
    }
    set edges [list west $x east [expr {$die_width - $x}] south $y north [expr {$die_height - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $edges] 0]
    set position [expr {$side in {west east} ? $y : $x}]
    set pad [string range [$inst getName] [string length IO_BOND_] end]
    set pad_cell [[[$block findInst $pad] getMaster] getName]
    lappend bond_rows [list $side $position [$inst getName] $pad $pad_cell [$net getName] $x $y]
  }
  set bond_table [file join $handoff ${top}_bondpads.csv]
  set file [open $bond_table w]
  puts $file "side,bond_pad,pad,pad_cell,net,x_um,y_um"
  foreach side {west north east south} {
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $bond_rows $side]] {
      lassign $row side position bond pad pad_cell net x y
      puts $file [format "%s,%s,%s,%s,%s,%.3f,%.3f" $side $bond $pad $pad_cell $net $x $y]
    }
  }
  close $file
  check_written $bond_table
  puts "views: [llength $bond_rows] bond pads in a die of $die_width x $die_height um"

  # Pin the supplies on their bond pads
  # The supply terminals of the database lie inside the pad cells. The abstract also gets the bond
  # pads of the supply pads, on the layer of the signal ports, because the bond wires land there.
  set supply_pins 0
  foreach inst [instances_of $bond_pad_master] {
    set iterm [$inst findITerm pad]
    set net [$iterm getNet]
    if {[lsearch -exact {POWER GROUND} [$net getSigType]] < 0} {
      continue
    }
    set bterm [lindex [$net getBTerms] 0]
    if {$bterm eq ""} {
      error "views: supply [$net getName] has no terminal"
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {[$layer getName] eq $signal_layer_top} {
        odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    $bpin setPlacementStatus FIRM
    incr supply_pins
  }
  puts "views: pinned $supply_pins supply bond pads"

  # Write the abstract
  # Every layer in use is closed over the die, since nothing routes across a chip.
  set abstract [file join $handoff $top.lef]
  write_abstract_lef -bloat_occupied_layers $abstract
  check_written $abstract
  set file [open $abstract]
  set text [read $file]
  close $file
  set pins [regexp -all -line {^\s*PIN\s} $text]
  if {$pins != [llength [$block getBTerms]]} {
    error "views: $abstract has $pins pins, the chip has [llength [$block getBTerms]] ports"
  }
  puts "views: abstract of $die_width x $die_height um with $pins pins"
} else {
  foreach name {BBM_SDC BBM_SPEF BBM_LIBERTY BBM_SPEF_OUT} {
    if {![info exists ::env($name)]} {
      error "environment variable $name is not set"
    }
  }

  # Write the parasitics with the corner scale in the values
  # The final stage scales capacitance through C_UNIT, which other readers may refuse, so every
  # capacitance is multiplied out here and C_UNIT goes back to 1 PF.
  set source [open $::env(BBM_SPEF)]
  set spef $::env(BBM_SPEF_OUT)
  set target [open $spef w]
  set scale {}
  set in_caps 0
  while {[gets $source line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set fields [split $line " "]
      switch -- [lindex $fields 0] {
        *C_UNIT {
          if {[lindex $fields 2] ne "PF"} {
            error "views: $::env(BBM_SPEF) gives capacitance in [lindex $fields 2]"
          }
          set scale [lindex $fields 1]
          set line "*C_UNIT 1 PF"
        }
        *D_NET {
          lset fields end [format %.6g [expr {[lindex $fields end] * $scale}]]
          set line [join $fields " "]
          set in_caps 0
        }
        *CAP {
          set in_caps 1
        }
        default {
          set in_caps 0
        }
      }
    } elseif {$in_caps && $line ne ""} {
      set fields [split $line " "]
      lset fields end [format %.6g [expr {[lindex $fields end] * $scale}]]
      set line [join $fields " "]
    }
    puts $target $line
  }
  close $source
  close $target
  if {$scale eq ""} {
    error "views: $::env(BBM_SPEF) has no C_UNIT"
  }
  check_written $spef
  puts "views: capacitance x$scale from [file tail $::env(BBM_SPEF)]"
  read_spef $spef

  # Drop the board drivers from the constraints
  # The model counts the driving cell of a clock port into every one of its arcs, so the model is
  # written with undriven inputs and the reader's own drivers apply.
  set file [open $::env(BBM_SDC)]
  set lines [split [read $file] "\n"]
  close $file
  set model_sdc [file join $::env(BBM_OUT) model.sdc]
  set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
  set file [open $model_sdc w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  puts "views: [expr {[llength $lines] - [llength $kept]}] driving cell lines left out of $model_sdc"

  # Time the corner
  set ::clock_tree_built 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  puts [format "views: %s corner, func setup %.3f ns, hold %.3f ns" $view [worst_slack -max] [worst_slack -min]]

  # Write the timing model
  set liberty $::env(BBM_LIBERTY)
  set library [file rootname [file tail $liberty]]
  write_timing_model -library_name $library -cell_name $top $liberty
  check_written $liberty

  # Set the pad supply to the pad library's voltage
  # The model gives every rail the core voltage, so IOVDD is taken from the name of the pad view.
  set io_lib [lsearch -inline $libs *sg13g2_io_*]
  if {![regexp {_[0-9]+p[0-9]+V_([0-9]+)p([0-9]+)V_} [file tail $io_lib] -> volts decimals]} {
    error "views: no pad supply voltage in [file tail $io_lib]"
  }
  set file [open $liberty]
  set text [read $file]
  close $file
  set count [regsub {voltage_map\("IOVDD", [0-9.]+\)} $text "voltage_map(\"IOVDD\", $volts.$decimals)" text]
  if {$count != 1} {
    error "views: $liberty has no IOVDD voltage map"
  }
  puts "views: $library with IOVDD at $volts.$decimals V"

  # Put the stream clock on the core clock edge that launches it
  # str_clk toggles on the falling edge of the core/2 launch clock, which is a rising edge of
  # core_clk. The model writer keeps the register's own edge and writes falling_edge arcs, so a
  # reader would place str_clk half a core period away from str_data and str_frame.
  set forwarded_clock str_clk
  if {![regexp -indices "\n\\s*pin\\(\"$forwarded_clock\"\\)" $text found]} {
    error "views: $liberty has no pin $forwarded_clock"
  }
  set start [lindex $found 0]
  if {![regexp -indices -start [expr {$start + 1}] {\n\s*(pin|bus)\(} $text found]} {
    error "views: $liberty ends inside pin $forwarded_clock"
  }
  set end [expr {[lindex $found 0] - 1}]
  set group [string range $text $start $end]
  set arcs [regsub -all {timing_type : falling_edge;} $group {timing_type : rising_edge;} group]
  if {![regexp {timing_type : rising_edge;} $group]} {
    error "views: $liberty has no clock-to-output arc on $forwarded_clock"
  }
  set text [string replace $text $start $end $group]
  set file [open $liberty w]
  puts -nonewline $file $text
  close $file
  puts "views: $forwarded_clock arcs on the rising core_clk edge ($arcs rewritten)"

  # Read the model back
  read_liberty $liberty
  if {![llength [get_lib_cells -quiet $library/$top]]} {
    error "views: $liberty holds no cell $top"
  }
}

puts "views: $view done in [expr {[clock seconds] - $start_time}] s"
