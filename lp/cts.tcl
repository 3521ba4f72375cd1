# Chip clock tree of release 1.2, with leaf gates

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
foreach name {BBM_IN BBM_SDC BBM_SHIFT_SDC} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set start_time [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::start_time}] s"
}

# Load the design with the views of both corners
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
set input $::env(BBM_IN)
if {[file isdirectory $input]} {
  set input [file join $input place.odb]
}
read_db $input
read_sdc -mode func $::env(BBM_SDC)
define_scene func_slow -mode func -liberty $slow_libs
define_scene func_fast -mode func -liberty $fast_libs
set scene_names {func_slow func_fast}
set_wire_values
set_propagated_clock [get_clocks $propagated_clocks]
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
source [file join $flow_dir scan.tcl]
set lp_dir [file join $flow_dir .. lp]
source [file join $lp_dir settings.tcl]
source [file join $lp_dir clock_walk.tcl]
source [file join $lp_dir leaf_gates.tcl]

# Regroup the leaf gates by place
# Synthesis gives each enable gates of up to eight registers by bit. Placement has moved the
# registers since, so each enable's registers are grouped anew by place and each gate goes to the
# centre of its group.
regroup_leaf_gates
detailed_placement

# Find a cell of a unit by its master
proc unit_cell {unit master} {
  set found {}
  foreach inst [instances_of $master] {
    if {[regexp "(^|\[.\])${unit}\[.\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "cts: expected one $master in $unit, found [llength $found]"
  }
  return [lindex $found 0]
}

# Put a cell on the sites of the row under a point, and fix it there
proc place_fixed {inst x y} {
  set width [[$inst getMaster] getWidth]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[dbu $y] < [$box yMin] || [dbu $y] >= [$box yMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set column [expr {round(([dbu $x] - [$box xMin]) / double($site))}]
    set left [expr {[$box xMin] + $column * $site}]
    if {$left < [$box xMin] || $left + $width > [$box xMax]} {
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
    return [list [microns $left] [microns [$box yMin]]]
  }
  error [format "cts: no row for %s at (%.2f, %.2f)" [$inst getName] $x $y]
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# Hub at the die centre
set die [$block getDieArea]
set hub_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set hub_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set row_height [microns [[find_site $core_site] getHeight]]

# Place the test clock mux of the core clock over its pad
set core_mux [unit_cell u_core_clock_mux sg13g2_mux2_2]
set pad_pin [net_driver [[$core_mux findITerm A0] getNet]]
lassign [$pad_pin getAvgXY] found pad_x pad_y
set core_box [$block getCoreArea]
set mux_at [place_fixed $core_mux [microns $pad_x] [expr {[microns [$core_box yMin]] + 0.5 * $row_height}]]
puts [format "cts: %s at (%.2f, %.2f) over %s" [$core_mux getName] {*}$mux_at [[$pad_pin getInst] getName]]

# Place the five gates in a row at the hub
set hub_gates {u_gate_fe u_gate_aon u_gate_corr u_gate_ctl u_gate_acc}
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set gate_pitch [expr {[microns [$gate_master getWidth]] + 2.0}]
set gate_x [expr {$hub_x - 0.5 * $gate_pitch * ([llength $hub_gates] - 1)}]
set gate_cells {}
foreach unit $hub_gates {
  set gate [unit_cell $unit sg13g2_slgcp_1]
  set gate_at [place_fixed $gate $gate_x [expr {$hub_y + 0.5 * $row_height}]]
  puts [format "cts: %s at (%.2f, %.2f)" [$gate getName] {*}$gate_at]
  lappend gate_cells $gate
  set gate_x [expr {$gate_x + $gate_pitch}]
}

# Build the trunk from the mux to the hub
# Buffers are inserted from the hub back to the mux, since each insertion goes right after the
# driver. The last one drives the five gates from the row under them.
set trunk_buffer sg13g2_buf_8
set trunk_spacing 200.0
set trunk_start [list [microns $pad_x] [lindex $mux_at 1]]
set trunk_end [list $hub_x [expr {$hub_y - 0.5 * $row_height}]]
set trunk_length [expr {abs([lindex $trunk_end 0] - [lindex $trunk_start 0]) + abs([lindex $trunk_end 1] - [lindex $trunk_start 1])}]
set trunk_count [expr {max(1, int(ceil($trunk_length / $trunk_spacing)))}]
set trunk_cells {}
for {set index $trunk_count} {$index >= 1} {incr index -1} {
  if {$index == $trunk_count} {
    set x [lindex $trunk_end 0]
    set y [lindex $trunk_end 1]
  } else {
    set x [lindex $trunk_start 0]
    set y [expr {[lindex $trunk_start 1] + $index * ([lindex $trunk_end 1] - [lindex $trunk_start 1]) / double($trunk_count)}]
  }
  set buffer [insert_buffer -net [get_nets [[pin_net $core_mux X] getName]] -buffer_cell $trunk_buffer \
    -location [list $x $y] -buffer_name core_trunk_$index -net_name core_trunk_$index]
  set buffer [$block findInst [get_full_name $buffer]]
  set buffer_at [place_fixed $buffer $x $y]
  puts [format "cts: trunk buffer %s at (%.2f, %.2f)" [$buffer getName] {*}$buffer_at]
  set trunk_cells [linsert $trunk_cells 0 $buffer]
}

# Check that the last trunk buffer drives exactly the five gates
set hub_net [pin_net [lindex $trunk_cells end] X]
set hub_loads [lmap iterm [$hub_net getITerms] { expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]} }]
if {[lsort $hub_loads] ne [lsort [lmap gate $gate_cells { $gate getName }]]} {
  error "cts: the hub net drives $hub_loads"
}

# Keep the trunk as built, and route it as a clock
foreach inst [concat [list $core_mux] $trunk_cells $gate_cells] {
  set_dont_touch [get_cells [$inst getName]]
}
foreach inst [concat [list $core_mux] $trunk_cells] {
  [pin_net $inst X] setSigType CLOCK
}
[$pad_pin getNet] setSigType CLOCK

# Place the other test clock muxes over their pads
# The dco and sclk trees then start at the pad, so their whole way is built by the tree.
foreach unit {u_dco_clock_mux u_sclk_clock_mux} {
  set mux [unit_cell $unit sg13g2_mux2_2]
  lassign [[net_driver [[$mux findITerm A0] getNet]] getAvgXY] found x y
  set x [microns $x]
  set y [microns $y]
  set x [expr {min(max($x, [microns [$core_box xMin]] + 2.0), [microns [$core_box xMax]] - 8.0)}]
  set y [expr {min(max($y, [microns [$core_box yMin]] + 2.0), [microns [$core_box yMax]] - 2.0)}]
  set mux_at [place_fixed $mux $x $y]
  set_dont_touch [get_cells [$mux getName]]
  puts [format "cts: %s at (%.2f, %.2f)" [$mux getName] {*}$mux_at]
}

# Hang each region's macros on a buffer of their own
set macro_clock_buffer sg13g2_buf_8
set macro_buffers {}
foreach unit $hub_gates gate $gate_cells {
  set pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [[pin_net $gate GCLK] getITerms] {
    if {[[$iterm getInst] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + [microns $x]}]
      set sum_y [expr {$sum_y + [microns $y]}]
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {![llength $pins]} {
    continue
  }
  set name [string map {u_gate_ {}} $unit]_macro_clock
  set location [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $pins] \
    -location $location -buffer_name $name -net_name $name]
  lappend macro_buffers [get_full_name $buffer]
  puts [format "cts: %s drives %d macro clock pins of %s from (%.2f, %.2f)" \
    [get_full_name $buffer] [llength $pins] $unit {*}$location]
}

# Legalize around the fixed cells
detailed_placement
set_dont_touch [get_cells $macro_buffers]
puts "cts: trunk of [llength $trunk_cells] $trunk_buffer placed at [elapsed]"

# Build the regional trees
# Only the nets below the trunk are named, so the trunk stays as placed. The fanout limit of 8
# binds the leaves too. The leaf gates' nets are not named, so each gate drives its registers with no
# buffer, and the tree balances its branches with the gate delays in. The largest buffers are left
# out, since most of the tree's power was theirs in release 1.1.
set tree_nets {}
foreach gate $gate_cells {
  lappend tree_nets [[pin_net $gate GCLK] getName]
}
foreach unit {u_dco_clock_mux u_sclk_clock_mux u_launch_clock_mux} {
  lappend tree_nets [[pin_net [unit_cell $unit sg13g2_mux2_2] X] getName]
}
set tree_cluster_size 8
set tree_skew 0.25
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -sink_clustering_size $tree_cluster_size -max_skew $tree_skew \
  -buf_list $tree_buffers
puts "cts: trees built at [elapsed]"

# Mean latency of the registers behind a gate at the slow corner, midway between early and late
# The walk goes through the leaf gates, so a region is judged by its registers' arrivals and not by
# its leaf gates' clock pins.
proc region_latency {gate} {
  set sum 0.0
  set count 0
  set number {(-?[0-9.]+(?:e-?[0-9]+)?)}
  foreach pin [leaf_register_sinks [pin_net $gate GCLK]] {
    if {[[[$::block findInst [lindex [split $pin /] 0]] getMaster] getType] eq "BLOCK"} {
      continue
    }
    with_output_to_variable text {report_arrival -scene func_slow -digits 6 [get_pins $pin]}
    if {[regexp "\\(core \\^\\) r $number:$number" $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Delay the early regions at their gates
# The regional trees are built one by one, so the region with the nearest registers comes out
# earliest. Buffers between its gate and its tree bring it level with the latest region.
# The aim is the latest region of the first round, and a region takes a buffer while it lies more
# than half a buffer's delay short of it, so that regions that overshoot do not chase each other.
set balance_buffer sg13g2_buf_2
set balance_step 0.094
set balance_buffers {}
set latest {}
for {set round 1} {$round <= 12} {incr round} {
  estimate_parasitics -placement
  set means {}
  foreach unit $hub_gates gate $gate_cells {
    dict set means $unit [region_latency $gate]
  }
  if {$latest eq {}} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
  }
  set added 0
  foreach unit $hub_gates gate $gate_cells {
    if {$latest - [dict get $means $unit] <= 0.5 * $balance_step} {
      continue
    }
    lassign [inst_center $gate] x y
    set name [string map {u_gate_ {}} $unit]_clock_delay
    unset_dont_touch [get_cells [$gate getName]]
    set buffer [insert_buffer -net [get_nets [[pin_net $gate GCLK] getName]] -buffer_cell $balance_buffer \
      -location [list [microns $x] [microns [expr {$y + [dbu $row_height]}]]] -buffer_name $name -net_name $name]
    set_dont_touch [get_cells [$gate getName]]
    lappend balance_buffers [get_full_name $buffer]
    incr added
  }
  puts [format "cts: round %d region means %s, %d buffers added" $round \
    [join [lmap {unit mean} $means { format "%s %.3f" $unit $mean }] ", "] $added]
  if {!$added} {
    break
  }
}
detailed_placement
if {[llength $balance_buffers]} {
  set_dont_touch [get_cells $balance_buffers]
}

# Time the built tree in both modes at both corners
# Scan shift clocks every register from tck through the test clock muxes, so the crossings that
# func leaves untimed meet in one clock there and need hold of their own.
set ::clock_tree_built 1
read_sdc -mode func $::env(BBM_SDC)
read_sdc -mode shift $::env(BBM_SHIFT_SDC)
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
  foreach {corner libs} [list slow $slow_libs fast $fast_libs] {
    if {[lsearch -exact $scene_names ${mode}_$corner] < 0} {
      define_scene ${mode}_$corner -mode $mode -liberty $libs
      lappend scene_names ${mode}_$corner
    }
  }
}

# Take out the placement's buffers between the tck pad and the test clock muxes
# The routes from the pad are built below, from the pad's own net.
set tck_pad_net [[[$block findInst u_pad_tck] findITerm p2c] getNet]
set placed_tck_buffers {}
set tck_walk [list $tck_pad_net]
while {[llength $tck_walk]} {
  set tck_walk [lassign $tck_walk net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend placed_tck_buffers [$inst getName]
      lappend tck_walk [[$inst findITerm X] getNet]
    }
  }
}
set held_muxes [lmap unit {u_core_clock_mux u_dco_clock_mux u_sclk_clock_mux} { [unit_cell $unit sg13g2_mux2_2] getName }]
unset_dont_touch [get_cells $held_muxes]
foreach name [lreverse $placed_tck_buffers] {
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
set_dont_touch [get_cells $held_muxes]
puts "cts: [llength $placed_tck_buffers] placement buffers taken off the tck net"

# Find the test clock muxes and the tck pad
set test_muxes {}
foreach unit {u_core_clock_mux u_dco_clock_mux u_sclk_clock_mux u_launch_clock_mux} {
  dict set test_muxes $unit [unit_cell $unit sg13g2_mux2_2]
}
set tck_pin [net_driver [pin_net [dict get $test_muxes u_core_clock_mux] A1]]
set tck_net [$tck_pin getNet]
set tck_pad [$tck_pin getInst]
foreach mux [dict values $test_muxes] {
  if {[pin_net $mux A1] ne $tck_net} {
    error "cts: [$mux getName]/A1 is not on [$tck_net getName] from [$tck_pad getName]"
  }
}
lassign [$tck_pin getAvgXY] found tck_x tck_y
set tck_start [list [microns $tck_x] [expr {min([microns $tck_y], [microns [$core_box yMax]] - 0.5 * $row_height)}]]

# Free the fixed muxes for the insertions, since their test inputs take new nets
set fixed_muxes [lmap unit {u_core_clock_mux u_dco_clock_mux u_sclk_clock_mux} { [dict get $test_muxes $unit] getName }]
unset_dont_touch [get_cells $fixed_muxes]

# Buffer the tck route from the pad to each test clock mux
# Each insertion goes between the route built so far and the mux, so the buffers are inserted
# from the pad onwards. The route runs upright from the pad and then across to the mux, with a
# buffer at the corner and one at the mux. Without the corner buffer the core branch ran
# diagonally up beside the core trunk and loaded the trunk with 5 fF of coupling.
set tck_buffer sg13g2_buf_4
set tck_spacing 200.0
set tck_cells {}
set tck_nets [list [$tck_net getName]]
dict for {unit mux} $test_muxes {
  set name tck_[string map {u_ {} _clock_mux {}} $unit]
  lassign [[$mux findITerm A1] getAvgXY] found end_x end_y
  set end_x [microns $end_x]
  set end_y [microns $end_y]
  lassign $tck_start start_x start_y
  set legs [list [list $start_x $start_y $start_x $end_y] [list $start_x $end_y $end_x $end_y]]
  set index 0
  set length 0.0
  foreach leg $legs {
    lassign $leg x0 y0 x1 y1
    set leg_length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$leg_length < $row_height} {
      continue
    }
    set length [expr {$length + $leg_length}]
    set count [expr {int(ceil($leg_length / $tck_spacing))}]
    for {set step 1} {$step <= $count} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
      set y [expr {$y0 + ($y1 - $y0) * $step / double($count)}]
      set buffer [insert_buffer -load_pins [get_pins [$mux getName]/A1] -buffer_cell $tck_buffer \
        -location [list $x $y] -buffer_name ${name}_$index -net_name ${name}_$index]
      lappend tck_cells [$block findInst [get_full_name $buffer]]
      lappend tck_nets [[pin_net $mux A1] getName]
      incr index
    }
  }
  puts [format "cts: %s route of %.0f um from %s to %s in %d %s" $name $length [$tck_pad getName] [$mux getName] $index $tck_buffer]
}

# Walk a clock net through buffers, inverters and clock gates to its registers
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set out {}
    if {[string match sg13g2_buf_* $master]} {
      set out X
    } elseif {[string match sg13g2_inv_* $master]} {
      set out Y
    } elseif {[string match sg13g2_*lgcp_* $master] && $pin eq "CLK"} {
      set out GCLK
    }
    if {$out ne {}} {
      set next [[$inst findITerm $out] getNet]
      if {$next ne "NULL"} {
        lappend sinks {*}[register_sinks $next]
      }
    } elseif {![$inst isBlock] && [[$inst getMaster] isSequential]} {
      lappend sinks "[$inst getName]/$pin"
    }
  }
  return $sinks
}

# Latency of the active tck edge at a register at the slow corner, midway between early and late
# A register behind an inverter takes the tck fall, so half the period comes off its arrival.
proc shift_latency {pin} {
  set half [sta::time_sta_ui [lindex [[lindex [get_clocks tck] 0] waveform] 1]]
  set number {(-?[0-9.]+(?:e-?[0-9]+)?)}
  with_output_to_variable text {report_arrival -scene shift_slow -digits 6 [get_pins $pin]}
  if {[regexp "\\(tck \\^\\) r $number:$number" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  if {[regexp "\\(tck v\\) r $number:$number" $text -> early late]} {
    return [expr {($early + $late) / 2.0 - $half}]
  }
  return {}
}

# Arrival of a tck branch
# A branch is judged by the mean of its registers at the ends of the scan chains, since sign-off
# holds those to the mean of every register, and else by the middle of its spread. The
# falling-edge registers that lead chains 1 and 2 see tck about 0.6 ns after the rising ones of
# their branch, because the tck pad is that much slower to fall.
proc branch_arrival {net} {
  set times {}
  set ends {}
  foreach pin [register_sinks $net] {
    set time [shift_latency $pin]
    if {$time eq {}} {
      continue
    }
    lappend times $time
    if {[dict exists $::chain_ends [string map {\\ {}} $pin]]} {
      lappend ends $time
    }
  }
  if {![llength $times]} {
    error "cts: no tck arrival behind [$net getName]"
  }
  if {[llength $ends]} {
    return [expr {[tcl::mathop::+ {*}$ends] / [llength $ends]}]
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Find the first and last register of each scan chain
set_mode shift
set chain_ends {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  foreach pin [get_fanout -from [get_ports "scan_in\[$chain\]"] -endpoints_only] {
    lassign [split [get_full_name $pin] /] name terminal
    if {$terminal eq "SCD"} {
      dict set chain_ends "$name/CLK" $chain
    }
  }
  foreach pin [get_fanin -to [get_ports "scan_out\[$chain\]"] -startpoints_only] {
    if {[string first / [get_full_name $pin]] >= 0} {
      dict set chain_ends [get_full_name $pin] $chain
    }
  }
}
puts "cts: scan chain ends [join [dict keys $chain_ends] {, }]"

# Delay the early tck branches at their muxes
# In shift the core registers see tck after the core trunk and the regional trees, while the
# dco, sclk and launch registers sit right behind their muxes. Delay cells ahead of each of those
# muxes bring it level with the mean of the core registers, which outnumber the rest by far.
estimate_parasitics -placement
set core_sinks [register_sinks [pin_net [dict get $test_muxes u_core_clock_mux] X]]
set core_times [lsearch -all -inline -not -exact [lmap pin $core_sinks { shift_latency $pin }] {}]
set core_mean [expr {[tcl::mathop::+ {*}$core_times] / [llength $core_times]}]
puts [format "cts: %d core registers see tck at %.3f ns on average" [llength $core_times] $core_mean]

# Each round takes the longest cell whose delay at the slow corner, less the tolerance, is
# still under the gap.
set tck_delays {
  sg13g2_dlygate4sd3_1 0.6
  sg13g2_dlygate4sd1_1 0.19
  sg13g2_buf_2 0.095
}
set tck_tolerance 0.05
set tck_delay_cells {}
for {set round 1} {$round <= 20} {incr round} {
  estimate_parasitics -placement
  set added 0
  set gaps {}
  foreach unit {u_dco_clock_mux u_sclk_clock_mux u_launch_clock_mux} {
    set mux [dict get $test_muxes $unit]
    set gap [expr {$core_mean - [branch_arrival [pin_net $mux X]]}]
    lappend gaps "$unit [format %.3f $gap]"
    if {$gap <= $tck_tolerance} {
      continue
    }
    foreach {master delay} $tck_delays {
      if {$gap > $delay - $tck_tolerance} {
        break
      }
    }
    lassign [[$mux findITerm A1] getAvgXY] found x y
    set name tck_[string map {u_ {} _clock_mux {}} $unit]_delay
    set cell [insert_buffer -load_pins [get_pins [$mux getName]/A1] -buffer_cell $master \
      -location [list [microns $x] [expr {[microns $y] + $row_height}]] -buffer_name $name -net_name $name]
    lappend tck_delay_cells [$block findInst [get_full_name $cell]]
    lappend tck_nets [[pin_net $mux A1] getName]
    incr added
  }
  puts "cts: round $round tck gaps to the core mean [join $gaps {, }], $added cells added"
  if {!$added} {
    break
  }
}

# Keep the tck routes as built
detailed_placement
foreach inst [concat $tck_cells $tck_delay_cells] {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}
set_dont_touch [get_cells $fixed_muxes]
foreach name $tck_nets {
  set_dont_touch [get_nets $name]
  [$block findNet $name] setSigType CLOCK
}
puts "cts: tck routes of [llength $tck_cells] $tck_buffer and [llength $tck_delay_cells] delay cells at [elapsed]"

set_mode func
estimate_parasitics -placement
report_clock_skew -digits 3
foreach scene $scene_names {
  puts [format "cts: before repair, %s setup %.3f ns, hold %.3f ns" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

# Repair setup and hold in both modes at both corners
# The memories' inputs ask for up to 1.2 ns of hold at the slow corner, and sign-off reads hold
# into them worse than the flow does, so hold is repaired to a margin of 0.1 ns everywhere.
set hold_margin 0.1
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
puts "cts: repaired at [elapsed]"

# Report both modes at both corners
estimate_parasitics -placement
report_design_area
set summary [open [file join $::env(BBM_OUT) slack.txt] w]
puts $summary [format "%-12s %10s %10s" scene setup_ns hold_ns]
foreach scene $scene_names {
  puts $summary [format "%-12s %10.3f %10.3f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
close $summary
set summary [open [file join $::env(BBM_OUT) slack.txt]]
puts -nonewline [read $summary]
close $summary
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 3 \
  > [file join $::env(BBM_OUT) cts_paths.txt]
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 3 \
  > [file join $::env(BBM_OUT) cts_hold_paths.txt]

write_stage cts
puts "cts: done in [elapsed]"
