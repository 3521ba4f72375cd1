# After the clock tree of the release 1.3 base

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source [file join $flow_dir .. sp settings.tcl]
foreach name {BBM_IN BBM_SDC BBM_SPARES} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set start_time [clock seconds]

# Load the design with its tree
read_timing_views
read_db $::env(BBM_IN)
read_sdc $::env(BBM_SDC)
set block [ord::get_db_block]

# Walk the scan enable tree from its pad
# Setup repair after the tree buffers the scan enable for timing and left some of its nets with
# nine or ten loads, over the eight that the tree is built to.
proc enable_nets {net {patterns {sg13g2_buf_* X sg13g2_dlygate* X sg13g2_inv_* Y}}} {
  set nets {}
  set walk [list $net]
  while {[llength $walk]} {
    set walk [lassign $walk current]
    lappend nets $current
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} {
        continue
      }
      foreach {pattern output} $patterns {
        if {[string match $pattern $master]} {
          set next [[$inst findITerm $output] getNet]
          if {$next ne "NULL"} {
            lappend walk $next
          }
        }
      }
    }
  }
  return $nets
}

# Hand the loads beyond the limit to a buffer beside them
set pad_net [[[$block findInst $scan_enable_pad] findITerm p2c] getNet]
set split 0
foreach net [enable_nets $pad_net] {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName] $x $y]
    }
  }
  if {[llength $loads] <= $scan_enable_fanout} {
    continue
  }
  set loads [lsort -integer -index 2 $loads]
  set moved [lrange $loads [expr {$scan_enable_fanout - 1}] end]
  set sum_x 0
  set sum_y 0
  foreach load $moved {
    set sum_x [expr {$sum_x + [lindex $load 2]}]
    set sum_y [expr {$sum_y + [lindex $load 3]}]
  }
  set pins [lmap load $moved { string cat [[lindex $load 0] getName] / [lindex $load 1] }]
  set location [list [microns [expr {$sum_x / [llength $moved]}]] [microns [expr {$sum_y / [llength $moved]}]]]
  incr split
  insert_buffer -buffer_cell $scan_enable_buffer -load_pins [get_pins $pins] -location $location \
    -buffer_name scan_enable_split_$split -net_name scan_enable_split_$split
  puts "post cts: [$net getName] had [llength $loads] loads, [llength $moved] of them moved to scan_enable_split_$split"
}

# Put the test clock selects on the test_mode pad's net
# Synthesis drives the selects from an inverter pair on test_mode that also feeds logic. Timing
# repair can leave a select behind that pair, where the scan trace expects the pad's own net.
set test_mode_net [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
set test_mode_nets {}
foreach net [enable_nets $test_mode_net {sg13g2_buf_* X sg13g2_dlygate* X}] {
  lappend test_mode_nets $net
}
foreach unit {u_core_clock_mux u_dco_clock_mux u_sclk_clock_mux u_launch_clock_mux} {
  set mux [$block findInst u_core.$unit.u_cell]
  if {$mux eq "NULL"} {
    error "post cts: no u_core.$unit.u_cell"
  }
  set select [$mux findITerm S]
  set net [$select getNet]
  if {[lsearch -exact $test_mode_nets $net] >= 0} {
    puts "post cts: [$mux getName] selects on [$net getName], buffered from the test_mode pad"
    continue
  }
  set kept [$mux isDoNotTouch]
  $mux setDoNotTouch 0
  $select disconnect
  $select connect $test_mode_net
  $mux setDoNotTouch $kept
  puts "post cts: [$mux getName] select moved from [$net getName] to [$test_mode_net getName]"
}

# Find the hub branch of a register and whether a leaf gate stands between
proc clock_branch {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return {}
  }
  set net [$iterm getNet]
  set gated 0
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    if {[regexp {^u_core\.(u_gate_\w+)\.u_cell$} [$driver getName] -> gate]} {
      return [list $gate $gated]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# Join each spare flip-flop to its branch
# The flip-flop hangs on a copy of the leaf buffer of the nearest register that lies on its island's
# branch with no leaf gate before it, fed from that buffer's input net where it has room for one more
# load. The copy stands beside the flip-flop, so the flip-flop sees its neighbours' leaf delay over a
# short wire. A stub from the register's own leaf net ran up to 371 um and broke the clock slew limit.
set ungated {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isBlock] || ![$master isSequential] || [string match sg13g2_*lgcp_* [$master getName]] ||
      [string match spare_* [$inst getName]]} {
    continue
  }
  set branch [clock_branch $inst]
  if {$branch ne {} && ![lindex $branch 1]} {
    lassign [$inst getLocation] x y
    lappend ungated [list $inst [lindex $branch 0] $x $y]
  }
}
set file [open [file join $::env(BBM_SPARES) islands.tsv]]
gets $file
set branches {}
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 4] eq "1"} {
    dict set branches [lindex $fields 0] u_gate_[lindex $fields 5]
  }
}
close $file
set joins [open [file join $::env(BBM_OUT) spare_clocks.tsv] w]
puts $joins [join {flop branch net buffer register distance_um} \t]
dict for {island branch} $branches {
  set flop [$block findInst spare_${island}_dff]
  if {$flop eq "NULL"} {
    error "post cts: no spare_${island}_dff"
  }
  lassign [$flop getLocation] x y
  set near {}
  foreach register $ungated {
    if {[lindex $register 1] eq $branch} {
      lappend near [list [expr {hypot([lindex $register 2] - $x, [lindex $register 3] - $y)}] [lindex $register 0]]
    }
  }
  set joined 0
  foreach item [lsort -real -index 0 $near] {
    lassign $item distance register
    set leaf [[$register findITerm CLK] getNet]
    set buffer {}
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq {} || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      continue
    }
    set upper [[$buffer findITerm A] getNet]
    set loads 0
    foreach iterm [$upper getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= $spare_leaf_fanout} {
      continue
    }
    set copy [odb::dbInst_create $block [$buffer getMaster] clkbuf_spare_$island]
    set net [odb::dbNet_create $block clknet_spare_$island]
    $net setSigType CLOCK
    [$copy findITerm A] connect $upper
    [$copy findITerm X] connect $net
    [$flop findITerm CLK] connect $net
    $copy setLocation $x [expr {$y + [[$flop getMaster] getHeight]}]
    $copy setPlacementStatus PLACED
    $flop setDoNotTouch 1
    puts $joins [join [list [$flop getName] [string map {u_gate_ {}} $branch] [$upper getName] [$buffer getName] \
      [$register getName] [format %.1f [microns $distance]]] \t]
    puts [format "post cts: %s on a copy of %s from %s below %s, beside %s %.1f um away" [$flop getName] \
      [$buffer getName] [$upper getName] $branch [$register getName] [microns $distance]]
    set joined 1
    break
  }
  if {!$joined} {
    error "post cts: no leaf buffer of $branch has room for a copy beside [$flop getName]"
  }
}
close $joins

# Legalize the new buffers
detailed_placement
check_placement
write_stage post_cts
puts "post cts: $split scan enable nets split in [expr {[clock seconds] - $start_time}] s"
