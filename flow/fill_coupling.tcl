# Fill coupling estimate

set ::paths_procs_only 1
source [file join [file dirname [file normalize [info script]]] worst_paths.tcl]
require {BBM_IN BBM_SDC BBM_SHIFT_SDC BBM_SPEF_SLOW BBM_SPEF_FAST BBM_PNR}
set out $::env(BBM_OUT)
set base_spef [dict create slow $::env(BBM_SPEF_SLOW) fast $::env(BBM_SPEF_FAST)]
set start_time [clock seconds]

proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc read_text {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "fill coupling: $path is missing or empty"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

set report {}
proc line {args} {
  lappend ::report [format {*}$args]
}

# Read the routing layers in the order of the extraction rules
read_db $::env(BBM_IN)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}

# Read the fill spacing to signal metal of both generators, and take the smaller
# The kit's macros size the signal metal by their spacing and fill what is left. The
# platform's file gives space_to_non_fill.
set platform_fill [setting BBM_FILL_RULES [file join $flow_home platforms ihp-sg13g2 fill.json]]
set kit_fillers [setting BBM_KIT_FILLERS [file join $pdk_root ihp-sg13g2 libs.tech klayout tech macros]]
set text [read_text $platform_fill]
set platform_space {}
foreach layer $layers {
  set at [string first "\"$layer\"" $text]
  if {$at >= 0 && [regexp -start $at {"space_to_non_fill"\s*:\s*([0-9.]+)} $text -> space]} {
    dict set platform_space $layer $space
  }
}
set kit_space {}
foreach macro [glob -nocomplain -directory $kit_fillers sg13g2_filler_*Metal*.lym] {
  set text [read_text $macro]
  foreach {-> prefix layer} [regexp -all -inline {(\w+)Fil_c = (\w+)\.dup} $text] {
    if {[regexp "${prefix}Fil_c\\.size\\(\\s*(\[0-9.\]+)" $text -> space]} {
      dict set kit_space $layer $space
    }
  }
}
if {![dict size $kit_space] || ![dict size $platform_space]} {
  error "fill coupling: no fill spacing read from $kit_fillers or $platform_fill"
}
if {[file exists [file join $flow_dir fill.py]]} {
  puts "fill coupling: note: flow/fill.py exists, and its spacing is not read here"
}

# Read the extraction rules
# Each table row gives, per micron of one side of a wire, the spacing to a neighbour, the coupling
# to it and the capacitance to the planes around. The kit's rules keep the coupling column at
# zero beyond the smallest spacing and put a near neighbour's share in the fringe column, so the
# two are added here.
set rules [setting BBM_RULES [file join $pdk_root ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]]
set tables {}
set key {}
set rows 0
foreach line [split [read_text $rules] \n] {
  if {[regexp {^Metal (\d+) (OVER|UNDER) (\d+)(?: UNDER (\d+))?\s*$} $line -> metal family first second]} {
    set key [string trim "$metal $family $first [expr {$second ne "" ? "UNDER $second" : ""}]"]
  } elseif {[regexp {^Metal \d+ } $line]} {
    set key {}
  } elseif {$key ne "" && [regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> distance coupling fringe resistance]} {
    dict lappend tables $key [list $distance [expr {$coupling + $fringe}]]
    incr rows
  }
}
if {!$rows} {
  error "fill coupling: no capacitance table in $rules"
}

# Capacitance of one side at a spacing, straight between the rows around it
proc side_capacitance {table spacing} {
  set rows [lsort -real -index 0 $table]
  if {$spacing <= [lindex $rows 0 0]} {
    return [lindex $rows 0 1]
  }
  foreach low [lrange $rows 0 end-1] high [lrange $rows 1 end] {
    lassign $low low_distance low_value
    lassign $high high_distance high_value
    if {$spacing <= $high_distance} {
      return [expr {$low_value + ($high_value - $low_value) * ($spacing - $low_distance) / ($high_distance - $low_distance)}]
    }
  }
  return [lindex $rows end 1]
}

# Work out the added capacitance per micron of each layer
# Fill is taken as grounded, on both sides of every wire at the smaller spacing and as planes on the
# layers just above and below, which is the bound for delay: floating fill couples through in
# series and adds less. The wire before fill gets the least capacitance that the rules hold for its
# layer with no neighbour (the widest row of any table), so wires that the extraction already saw
# crowded gain the whole difference too.
set added {}
set layer_count [llength $layers]
for {set index 1} {$index <= $layer_count} {incr index} {
  set layer [lindex $layers $index-1]
  set spaces [concat [expr {[dict exists $kit_space $layer] ? [dict get $kit_space $layer] : {}}] \
    [expr {[dict exists $platform_space $layer] ? [dict get $platform_space $layer] : {}}]]
  if {![llength $spaces]} {
    error "fill coupling: no fill spacing for $layer"
  }
  set space [tcl::mathfunc::min {*}$spaces]
  if {$index == 1} {
    set filled "1 UNDER 2"
  } elseif {$index == $layer_count} {
    set filled "$index OVER [expr {$index - 1}]"
  } else {
    set filled "$index OVER [expr {$index - 1}] UNDER [expr {$index + 1}]"
  }
  if {![dict exists $tables $filled]} {
    error "fill coupling: $rules has no table Metal $filled for $layer"
  }
  set alone {}
  dict for {name table} $tables {
    if {[lindex $name 0] == $index} {
      set value [lindex [lsort -real -index 0 $table] end 1]
      if {$alone eq "" || $value < [lindex $alone 1]} {
        set alone [list $name $value]
      }
    }
  }
  set side [side_capacitance [dict get $tables $filled] $space]
  dict set added $layer [dict create space $space kit [expr {[dict exists $kit_space $layer] ? [dict get $kit_space $layer] : "-"}] \
    platform [expr {[dict exists $platform_space $layer] ? [dict get $platform_space $layer] : "-"}] \
    filled $filled side $side alone [lindex $alone 0] alone_side [lindex $alone 1] \
    per_micron [expr {max(0.0, 2.0 * ($side - [lindex $alone 1]))}] length 0.0]
}

# Add up each net's routed length per layer
# A shape counts with its long side, ends included.
set net_added {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  set capacitance 0.0
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set length [expr {double(max([$shape getDX], [$shape getDY])) / $microns}]
    dict set added $layer length [expr {[dict get $added $layer length] + $length}]
    set capacitance [expr {$capacitance + $length * [dict get $added $layer per_micron]}]
  }
  dict set net_added [string map {\\ {}} [$net getName]] $capacitance
}
if {![dict size $net_added]} {
  error "fill coupling: no routed net in $::env(BBM_IN)"
}

# Write a copy of the parasitics with the fill added to each net
# The added capacitance is spread over the net's grounded capacitances in proportion, so that it
# lies along the wire as the fill does. The file's unit carries the corner's spread of the rules
# (1.12 slow, 0.88 fast), and the nominal values added take it on too.
proc add_fill {source target} {
  set input [open $source]
  set output [open $target w]
  set names {}
  set unit {}
  set net {}
  set stats [dict create nets 0 fill 0.0 extracted 0.0 missing 0 missing_fill 0.0 found 0]
  while {[gets $input line] >= 0} {
    if {$net eq ""} {
      if {[regexp {^\*D_NET (\S+) (\S+)} $line -> index total]} {
        set net [string map {\\ {}} [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]]
        set lines [list $line]
        set section {}
        set grounded 0.0
        continue
      }
      if {[regexp {^\*C_UNIT (\S+) (\S+)} $line -> scale name]} {
        if {[string toupper $name] ne "PF"} {
          error "fill coupling: $source gives capacitance in $name, not PF"
        }
        set unit $scale
      } elseif {[regexp {^(\*\d+) (\S+)$} $line -> index name]} {
        dict set names $index $name
      }
      puts $output $line
      continue
    }
    lappend lines $line
    if {[string match {\*CAP*} $line]} {
      set section cap
    } elseif {[string match {\*RES*} $line]} {
      set section res
    } elseif {$section eq "cap" && [llength $line] == 3} {
      set grounded [expr {$grounded + [lindex $line 2]}]
    } elseif {[string match {\*END*} $line]} {
      set total [lindex [lindex $lines 0] 2]
      dict set stats extracted [expr {[dict get $stats extracted] + $total}]
      set extra 0.0
      if {[dict exists $::net_added $net]} {
        set extra [dict get $::net_added $net]
        dict incr stats found
      }
      if {$grounded <= 0.0} {
        dict incr stats missing
        dict set stats missing_fill [expr {[dict get $stats missing_fill] + $extra}]
        set extra 0.0
      }
      set factor [expr {$grounded > 0.0 ? 1.0 + $extra / $grounded : 1.0}]
      set section {}
      foreach kept $lines {
        if {[string match {\*D_NET *} $kept]} {
          puts $output [regsub {\S+$} $kept [format %.6g [expr {$total + $extra}]]]
        } elseif {[string match {\*CAP*} $kept]} {
          set section cap
          puts $output $kept
        } elseif {[string match {\*RES*} $kept]} {
          set section res
          puts $output $kept
        } elseif {$section eq "cap" && [llength $kept] == 3} {
          puts $output [regsub {\S+$} $kept [format %.6g [expr {[lindex $kept 2] * $factor}]]]
        } else {
          puts $output $kept
        }
      }
      dict incr stats nets
      dict set stats fill [expr {[dict get $stats fill] + $extra}]
      set net {}
    }
  }
  close $input
  close $output
  if {$unit eq "" || ![dict get $stats nets]} {
    error "fill coupling: $source holds no C_UNIT or no net"
  }
  dict set stats unit $unit
  return $stats
}

set spef_stats {}
foreach corner {slow fast} {
  set source [dict get $base_spef $corner]
  if {![file isfile $source] || [file size $source] == 0} {
    error "fill coupling: the $corner corner has no parasitics at $source"
  }
  set target [file join $out ${corner}_fill.spef]
  puts "fill coupling: adding fill to $source"
  dict set spef_stats $corner [add_fill $source $target]
  dict set spef_stats $corner target $target
}

# Time both modes without and with the fill
# Each run is a session of flow/worst_paths.tcl with its parasitics swapped.
set runs {func slow {max 5} shift slow {max 1} func fast {min 5} shift fast {min 1}}
set timing {}
foreach case {base fill} {
  file mkdir [file join $out $case]
  foreach {mode corner wanted} $runs {
    set spef [expr {$case eq "base" ? [dict get $base_spef $corner] : [dict get $spef_stats $corner target]}]
    set log [file join $out $case ${mode}_${corner}.log]
    set result_file [file join $out $case ${mode}_${corner}.result]
    file delete $result_file
    puts "fill coupling: $mode at the $corner corner [expr {$case eq "base" ? "without" : "with"}] fill, log in $log"
    set ::env(BBM_MODE) $mode
    set ::env(BBM_CORNER) $corner
    set ::env(BBM_PATHS) $wanted
    set ::env(BBM_SPEF_[string toupper $corner]) $spef
    set ::env(BBM_OUT) [file join $out $case]
    set ::env(BBM_ENDPOINTS) {}
    if {$case eq "fill"} {
      set ::env(BBM_ENDPOINTS) [concat {*}[lmap path [dict get $timing base "$mode $corner" paths [lindex $wanted 0]] {
        list [lindex $wanted 0] [dict get $path end]
      }]]
    }
    if {[catch {exec {*}$::env(BBM_PNR) -exit [file join $flow_dir worst_paths.tcl] > $log 2>@1} message]} {
      error "fill coupling: the $mode $corner session failed ($message), see $log"
    }
    dict set timing $case "$mode $corner" [read_text $result_file]
  }
}

# Write the estimate
line "Fill coupling estimate of bbm_chip, written by flow/fill_coupling.tcl"
line "Database %s, parasitics %s and %s" $::env(BBM_IN) [dict get $base_spef slow] [dict get $base_spef fast]
line "Rules %s" $rules
line "Fill spacing from %s and %s" $platform_fill $kit_fillers
line ""
line "This is an estimate, and a bound for delay. Fill is drawn in the layout only, so the extraction"
line "that sign-off times has none. Here every routed wire gets grounded fill at the smaller spacing of"
line "the two generators along its whole length on both sides, and fill planes on the layers just above"
line "and below. It is counted against the least capacitance that the rules give a wire of the layer with"
line "no neighbour, also where the extraction saw other wires. Floating fill adds less."
line ""
line "%-10s %8s %9s %8s  %-22s %11s  %-16s %11s %12s %12s" layer kit platform taken "context with fill" side_fF/um \
  "alone" side_fF/um added_fF/um length_um
set total_length 0.0
set total_nominal 0.0
foreach layer $layers {
  dict with added $layer {}
  line "%-10s %8s %9s %8s  %-22s %11.4f  %-16s %11.4f %12.4f %12.0f" $layer $kit $platform $space "Metal $filled" \
    [expr {$side * 1000}] "Metal $alone" [expr {$alone_side * 1000}] [expr {$per_micron * 1000}] $length
  set total_length [expr {$total_length + $length}]
  set total_nominal [expr {$total_nominal + $length * $per_micron}]
}
line ""
line "Routed length %.0f um (shapes with their ends), fill capacitance %.1f pF nominal over %d routed nets." \
  $total_length $total_nominal [dict size $net_added]
foreach corner {slow fast} {
  dict with spef_stats $corner {}
  line "%s corner: extracted wire capacitance %.1f pF, fill adds %.1f pF (x%s, +%.0f%%) on %d of the file's %d nets." \
    $corner [expr {$extracted * $unit}] [expr {$fill * $unit}] $unit [expr {100.0 * $fill / $extracted}] $found $nets
  line "  Left out: %d routed nets that the file lacks, and %d nets of the file with no grounded capacitance (%.2f pF)." \
    [expr {[dict size $net_added] - $found}] $missing [expr {$missing_fill * $unit}]
}
line ""
line "Largest additions, nominal:"
foreach {net capacitance} [lrange [lsort -real -decreasing -stride 2 -index 1 $net_added] 0 9] {
  line "  %-60s %8.1f fF" $net [expr {$capacitance * 1000}]
}

line ""
line "%-12s %-6s %10s %10s %10s" "mode corner" check without with change
foreach {mode corner wanted} $runs {
  set check [expr {[lindex $wanted 0] eq "max" ? "setup" : "hold"}]
  set without [dict get $timing base "$mode $corner" $check]
  set with [dict get $timing fill "$mode $corner" $check]
  line "%-12s %-6s %10.4f %10.4f %+10.4f" "$mode $corner" $check $without $with [expr {$with - $without}]
}
set left {}
foreach {mode corner wanted} $runs {
  set check [expr {[lindex $wanted 0] eq "max" ? "setup" : "hold"}]
  set with [dict get $timing fill "$mode $corner" $check]
  if {![dict exists $left $check] || $with < [lindex [dict get $left $check] 0]} {
    dict set left $check [list $with "$mode $corner"]
  }
}
dict for {check worst} $left {
  line "Margin left with the fill, %s: %.4f ns (%s)%s" $check {*}$worst [expr {[lindex $worst 0] < 0 ? ", a violation" : ""}]
}

foreach {mode corner wanted} $runs {
  lassign $wanted side count
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  line ""
  line "%s %s, %s: the worst endpoints without fill, and their slack with it" $mode $corner $check
  foreach path [dict get $timing base "$mode $corner" paths $side] {
    set end [dict get $path end]
    line "  %9.4f %9.4f  %s" [dict get $path slack] [dict get $timing fill "$mode $corner" endpoints $side $end] $end
  }
  line "%s %s, %s: the worst endpoints with fill" $mode $corner $check
  foreach path [dict get $timing fill "$mode $corner" paths $side] {
    dict with path {}
    line "  %9.4f  %s -> %s" $slack [expr {$start_pin ne "" ? $start_pin : $start}] $end
    line "    limited by %s" $limit
  }
}

set path [file join $out fill_coupling.txt]
set file [open $path w]
puts $file [join $report \n]
close $file
puts [join $report \n]
puts "fill coupling: wrote $path in [expr {[clock seconds] - $start_time}] s"
