# Worst paths at each corner

source [file join [file dirname [file normalize [info script]]] common.tcl]

# Corner views
# Sign-off reads the flow platform's standard-cell Liberty (revision 0.1.3), not the kit's (0.1.4),
# and the kit's is about 20 ps slower on the worst setup path, so the platform's is taken here.
# The memories have no fast view at -40 C, so theirs at -55 C stands in.
set corner_names {
  slow {}
  typ {io_slow_1p08V_3p0V_125C io_typ_1p2V_3p3V_25C bist_slow_1p08V_125C bist_typ_1p20V_25C
       stdcell_slow_1p08V_125C stdcell_typ_1p20V_25C}
  fast {io_slow_1p08V_3p0V_125C io_fast_1p32V_3p6V_m40C bist_slow_1p08V_125C bist_fast_1p32V_m55C
        stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C}
}

proc corner_libs {corner} {
  set libs [lmap lib $::slow_libs { string map [dict get $::corner_names $corner] $lib }]
  set stdcell [file join $::flow_home platforms ihp-sg13g2 lib [file tail [lindex $libs 0]]]
  return [lreplace $libs 0 0 $stdcell]
}

# Read one mode at one corner, with the clocks propagated through the built tree
proc read_session {mode corner spef} {
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_db $::env(BBM_IN)
  set ::clock_tree_built 1
  read_sdc $::env([dict get {func BBM_SDC shift BBM_SHIFT_SDC} $mode])
  set_propagated_clock [all_clocks]
  read_spef $spef

  # Refuse parasitics that leave more than 1% of the nets bare
  # The nets from the bond pads to the pads have no extracted wire, and some 200 drivers stay
  # bare for that reason alone. An output with no net, such as a spare cell's, carries no wire and
  # is not counted.
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
    error "worst paths: cannot read report_parasitic_annotation"
  }
  set bare 0
  set section 0
  foreach line [split $text \n] {
    if {[regexp {Found \d+ unannotated drivers} $line]} {
      set section 1
      continue
    }
    if {[regexp {Found \d+ partially} $line]} {
      set section 0
    }
    set name [string trim $line]
    if {!$section || $name eq {}} {
      continue
    }
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$slash > 0 && $inst ne "NULL"} {
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        continue
      }
    }
    incr bare
  }
  set nets [llength [[ord::get_db_block] getNets]]
  if {$bare > 0.01 * $nets} {
    error "worst paths: $spef leaves $bare drivers without parasitics, in a block of $nets nets"
  }
}

# Split a timing report into paths, each a dict of its stage delays by kind
# Every line's delay goes to exactly one kind, so the kinds must add up to the arrival and
# required times that the report prints. A path that does not is an unread report.
proc parse_paths {text side} {
  set paths {}
  foreach block [lrange [split [regsub -all -line {^Startpoint: } $text "\x01"] "\x01"] 1 end] {
    lappend paths [parse_path $block $side]
  }
  return $paths
}

proc pin_direction {name} {
  if {[string first / $name] < 0} {
    return [get_property [get_ports $name] direction]
  }
  return [get_property [get_pins $name] direction]
}

proc parse_path {block side} {
  regexp {^(\S+)} $block -> start
  set path [dict create side $side start $start start_port [string match "*(input port*" [lindex [split $block \n] 0]] \
    launch_edge 0.0 launch 0.0 input 0.0 start_arc 0.0 start_pin {} start_cell {} cells 0.0 stages 0 slowest {} \
    wires 0.0 pads 0.0 pad_cell {} arrival {} capture_edge 0.0 capture 0.0 uncertainty 0.0 crpr 0.0 check 0.0 \
    check_kind {} output 0.0 bound 0.0 required {} slack {} end {} group {}]
  regexp -line {^Endpoint: (\S+)} $block -> end_name
  regexp -line {^Path Group: (.*)$} $block -> group
  dict set path group $group
  set section arrival
  set state clock
  set slowest_delay -1.0
  foreach line [split $block \n] {
    set words [regexp -all -inline {\S+} $line]
    set numbers {}
    while {[llength $words] && [regexp {^-?[0-9]+\.[0-9]+$} [lindex $words 0]]} {
      lappend numbers [lindex $words 0]
      set words [lrange $words 1 end]
    }
    if {![llength $numbers]} {
      continue
    }
    if {[lindex $words 0] in {^ v}} {
      set words [lrange $words 1 end]
    }
    set text [join $words]
    set time [lindex $numbers end]
    set delay [expr {[llength $numbers] >= 2 ? [lindex $numbers end-1] : 0.0}]
    set cap [expr {[llength $numbers] == 3 ? [lindex $numbers 0] : ""}]
    if {$section eq "slack"} {
      if {[string match "slack*" $text]} {
        dict set path slack $time
        break
      }
      continue
    }
    if {$text eq "data arrival time"} {
      dict set path arrival $time
      set section required
      continue
    }
    if {$text eq "data required time"} {
      dict set path required $time
      set section slack
      continue
    }
    if {[regexp {^clock \S+ \((rise|fall) edge\)$} $text]} {
      dict set path [expr {$section eq "arrival" ? "launch_edge" : "capture_edge"}] $time
      continue
    }
    if {$section eq "required"} {
      switch -glob -- $text {
        "clock uncertainty" { dict set path uncertainty $delay }
        "clock reconvergence pessimism" { dict set path crpr $delay }
        "library * time" { dict set path check $delay; dict set path check_kind [lindex $text 1] }
        "output external delay" { dict set path output $delay }
        "max_delay" - "min_delay" { dict set path bound $delay }
        default { dict set path capture [expr {[dict get $path capture] + $delay}] }
      }
      continue
    }
    if {$text eq "input external delay"} {
      dict set path input $delay
      set state data
      continue
    }
    if {![regexp {^(\S+) \((\S+)\)$} $text -> pin cell]} {
      if {$state eq "clock"} {
        dict set path launch [expr {[dict get $path launch] + $delay}]
        continue
      }
      error "worst paths: unread line in the path from [dict get $path start]: $line"
    }
    set instance [expr {[string first / $pin] < 0 ? $pin : [string range $pin 0 [string last / $pin]-1]}]
    switch -- $state {
      clock {
        dict set path launch [expr {[dict get $path launch] + $delay}]
        if {$instance eq [dict get $path start]} {
          set state start
        }
      }
      start {
        dict set path start_arc $delay
        dict set path start_pin $pin
        dict set path start_cell $cell
        set state data
      }
      data {
        if {$cell eq "in"} {
          dict set path input [expr {[dict get $path input] + $delay}]
          dict set path start_pin $pin
        } elseif {$cell eq "out" || [pin_direction $pin] ne "output"} {
          dict set path wires [expr {[dict get $path wires] + $delay}]
          dict set path end $pin
        } elseif {[string match sg13g2_IOPad* $cell]} {
          dict set path pads [expr {[dict get $path pads] + $delay}]
          dict set path pad_cell [list $instance $cell $delay $cap]
        } else {
          dict set path cells [expr {[dict get $path cells] + $delay}]
          dict incr path stages
          if {$delay > $slowest_delay} {
            set slowest_delay $delay
            dict set path slowest [list $instance $cell $delay $cap]
          }
        }
      }
    }
  }
  if {[dict get $path end] eq ""} {
    dict set path end $end_name
  }

  # Check the sums against the report
  foreach key {arrival required slack} {
    if {[dict get $path $key] eq ""} {
      error "worst paths: the path from [dict get $path start] has no $key"
    }
  }
  set arrival [expr {[dict get $path launch_edge] + [dict get $path launch] + [dict get $path input] \
    + [dict get $path start_arc] + [dict get $path cells] + [dict get $path wires] + [dict get $path pads]}]
  set required [expr {[dict get $path capture_edge] + [dict get $path capture] + [dict get $path uncertainty] \
    + [dict get $path crpr] + [dict get $path check] + [dict get $path output] + [dict get $path bound]}]
  if {abs($arrival - [dict get $path arrival]) > 0.005 || abs($required - [dict get $path required]) > 0.005} {
    error [format "worst paths: the stages of the path from %s add up to %.4f and %.4f, the report says %.4f and %.4f" \
      [dict get $path start] $arrival $required [dict get $path arrival] [dict get $path required]]
  }
  dict set path limit [limit_of $path]
  return $path
}

# Name what limits a path, from its largest stage delays
# The requirements are counted as the report adds them to the required time, with the sign of the
# check: taken off for setup, added for hold.
proc limit_of {path} {
  dict with path {}
  set macro [string match RM_IHPSG13* $start_cell]
  set terms {}
  if {$side eq "max"} {
    if {$start_port} {
      lappend terms $input [format "the pad input delay budget (%.3f ns at %s)" $input $start_pin]
    } elseif {$macro} {
      lappend terms $start_arc [format "the SRAM read delay of %s (%.3f ns to %s)" $start $start_arc [file tail $start_pin]]
    } else {
      lappend terms $start_arc [format "clock to output of %s (%.3f ns)" $start $start_arc]
    }
    if {$stages} {
      lassign $slowest instance cell delay cap
      lappend terms $cells [format "a chain of %d cell%s (%.3f ns, the slowest %s %s with %.3f ns into %.1f fF)" \
        $stages [expr {$stages > 1 ? "s" : ""}] $cells $cell $instance $delay [expr {$cap * 1000.0}]]
    }
    lappend terms $wires [format "wire delay (%.3f ns)" $wires]
    if {$pads > 0} {
      lassign $pad_cell instance cell delay cap
      lappend terms $pads [format "the pad %s (%s, %.3f ns into %.2f pF)" $instance $cell $pads $cap]
    }
    if {$output != 0} {
      lappend terms [expr {-$output}] [format "the output delay budget (%.3f ns at %s)" [expr {-$output}] $end]
    }
    set late [expr {$launch - $capture}]
    if {$late > 0} {
      lappend terms $late [format "the launch clock arriving %.3f ns after the capture clock" $late]
    }
    lappend terms [expr {-$check}] [format "the %s time of %s (%.3f ns)" $check_kind $end [expr {-$check}]]
  } else {
    set data [expr {$input + $start_arc + $cells + $wires + $pads}]
    set early [expr {$capture + $crpr - $launch}]
    if {$early > 0} {
      lappend terms $early [format "the capture clock arriving %.3f ns after the launch clock, after %.3f ns of pessimism removed" \
        $early [expr {-$crpr}]]
    }
    set instance [expr {[string match */* $end] ? [[ord::get_db_block] findInst [file dirname $end]] : "NULL"}]
    if {$instance ne "NULL" && [[$instance getMaster] isBlock]} {
      lappend terms $check [format "the macro's input hold at %s (%.3f ns)" [file tail $end] $check]
    } else {
      lappend terms $check [format "the %s time of %s (%.3f ns)" $check_kind $end $check]
    }
    if {$output != 0} {
      lappend terms $output [format "the output hold budget (%.3f ns at %s)" $output $end]
    }
    lappend terms $uncertainty [format "the hold uncertainty (%.3f ns)" $uncertainty]
  }
  set ranked [lsort -real -decreasing -stride 2 -index 0 $terms]
  set text [lindex $ranked 1]
  if {[llength $ranked] > 2 && [lindex $ranked 2] > 0.0} {
    append text ", then " [lindex $ranked 3]
  }
  if {$side eq "min"} {
    set between [expr {$stages == 0 ? "no cell" : $stages == 1 ? "1 cell" : "$stages cells"}]
    append text [format ", against a data path of %.3f ns (%s between)" $data $between]
  }
  return $text
}

# Find the worst paths of one side, one for each endpoint
proc worst_paths {side count} {
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 \
      -format full_clock_expanded -fields {input_pin cap} -digits 4
  }
  set paths [lsort -real -index 1 -stride 2 [concat {*}[lmap path [parse_paths $text $side] {
    list $path [dict get $path slack]
  }]]]
  return [list $text [lmap {path slack} [lrange $paths 0 [expr {2 * $count - 1}]] { set path }]]
}

proc require {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "environment variable $name is not set"
    }
  }
}

# Check the inputs, unless another script only takes the procs above
# A session reads the parasitics of its own corner, the summary wants all three.
if {![info exists ::paths_procs_only]} {
  require {BBM_IN BBM_SDC BBM_SHIFT_SDC}
  if {[info exists ::env(BBM_MODE)]} {
    require [list BBM_CORNER BBM_SPEF_[string toupper $::env(BBM_CORNER)]]
  } else {
    require {BBM_SPEF_SLOW BBM_SPEF_TYP BBM_SPEF_FAST BBM_PNR}
  }
  set out $::env(BBM_OUT)
}

if {[info exists ::paths_procs_only]} {
} elseif {[info exists ::env(BBM_MODE)]} {
  # Time one mode at one corner and keep its worst slacks and paths
  set mode $::env(BBM_MODE)
  set corner $::env(BBM_CORNER)
  set spef $::env(BBM_SPEF_[string toupper $corner])
  read_session $mode $corner $spef
  set result [dict create mode $mode corner $corner spef $spef libs [corner_libs $corner] \
    setup [format %.4f [worst_slack -max]] hold [format %.4f [worst_slack -min]] paths {}]
  foreach {side count} $::env(BBM_PATHS) {
    lassign [worst_paths $side $count] text paths
    set file [open [file join $out ${mode}_${corner}_$side.txt] w]
    puts $file $text
    close $file
    if {[llength $paths] < $count} {
      error "worst paths: $mode $corner $side: [llength $paths] paths found, $count wanted"
    }
    dict set result paths $side $paths
  }

  # Read the slack at endpoints that another run found worst
  if {[info exists ::env(BBM_ENDPOINTS)]} {
    foreach {side pin} $::env(BBM_ENDPOINTS) {
      set object [expr {[string first / $pin] < 0 ? [get_ports $pin] : [get_pins $pin]}]
      dict set result endpoints $side $pin [format %.4f [get_property $object slack_$side]]
    }
  }
  set file [open [file join $out ${mode}_${corner}.result] w]
  puts $file $result
  close $file
  puts "worst paths: $mode $corner: setup [dict get $result setup] ns, hold [dict get $result hold] ns"
} else {
  # Start a session for each mode and corner
  # The generated stream clocks get their latency right only with one corner loaded, so every
  # corner has a session of its own, as in sign-off.
  set sessions {
    func slow {max 5} func typ {} func fast {min 5}
    shift slow {max 1} shift typ {} shift fast {min 1}
  }
  set results {}
  foreach {mode corner wanted} $sessions {
    set spef $::env(BBM_SPEF_[string toupper $corner])
    if {![file isfile $spef] || [file size $spef] == 0} {
      error "worst paths: the $corner corner has no parasitics at $spef"
    }
    set log [file join $out ${mode}_${corner}.log]
    set result_file [file join $out ${mode}_${corner}.result]
    file delete $result_file
    puts "worst paths: $mode at the $corner corner, log in $log"
    set ::env(BBM_MODE) $mode
    set ::env(BBM_CORNER) $corner
    set ::env(BBM_PATHS) $wanted
    if {[catch {exec {*}$::env(BBM_PNR) -exit [info script] > $log 2>@1} message]} {
      error "worst paths: the $mode $corner session failed ($message), see $log"
    }
    if {![file isfile $result_file] || [file size $result_file] == 0} {
      error "worst paths: the $mode $corner session left no result, see $log"
    }
    set file [open $result_file]
    dict set results "$mode $corner" [read $file]
    close $file
    foreach {side count} $wanted {
      if {[llength [dict get $results "$mode $corner" paths $side]] < $count} {
        error "worst paths: the $mode $corner report holds no $side paths"
      }
    }
  }
  unset ::env(BBM_MODE) ::env(BBM_CORNER) ::env(BBM_PATHS)

  # Read the sign-off figures, when a report is given
  # report.json names each figure, for example "setup_slack_func_slow_1p08V_125C_ns".
  set signoff_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
  set reference {}
  if {[info exists ::env(BBM_REFERENCE)] && [file isfile $::env(BBM_REFERENCE)]} {
    set file [open $::env(BBM_REFERENCE)]
    set json [read $file]
    close $file
    dict for {key result} $results {
      lassign $key mode corner
      foreach check {setup hold} {
        set figure "${check}_slack_${mode}_[dict get $signoff_corners $corner]_ns"
        if {[regexp "\"$figure\":\\s*(-?\[0-9.eE+-\]+)" $json -> value]} {
          dict set reference $key $check $value
        }
      }
    }
    if {![dict size $reference]} {
      error "worst paths: $::env(BBM_REFERENCE) holds no slack figure by mode and corner"
    }
  }

  # Write the summary
  set lines {}
  proc line {args} {
    lappend ::lines [format {*}$args]
  }
  line "Worst paths of bbm_chip, written by flow/worst_paths.tcl"
  line "Database %s" $::env(BBM_IN)
  foreach corner {slow typ fast} {
    line "Parasitics at the %s corner %s" $corner $::env(BBM_SPEF_[string toupper $corner])
  }
  line "Liberty of the standard cells from %s" [file dirname [lindex [corner_libs slow] 0]]
  if {[dict size $reference]} {
    line "Compared with %s" $::env(BBM_REFERENCE)
  }
  line "Times in ns. The SDC sets 5%% OCV derates, propagated clocks, one session for each mode and corner."
  line ""
  if {[dict size $reference]} {
    line "%-12s %9s %9s %15s %15s %10s %10s" "mode corner" setup hold "sign-off setup" "sign-off hold" difference difference
  } else {
    line "%-12s %9s %9s" "mode corner" setup hold
  }
  dict for {key result} $results {
    if {[dict exists $reference $key]} {
      set signoff_setup [dict get $reference $key setup]
      set signoff_hold [dict get $reference $key hold]
      line "%-12s %9.4f %9.4f %15.4f %15.4f %+10.4f %+10.4f" $key [dict get $result setup] [dict get $result hold] \
        $signoff_setup $signoff_hold [expr {[dict get $result setup] - $signoff_setup}] \
        [expr {[dict get $result hold] - $signoff_hold}]
    } else {
      line "%-12s %9.4f %9.4f" $key [dict get $result setup] [dict get $result hold]
    }
  }
  if {[info exists ::env(BBM_REFERENCE)] && ![dict size $reference]} {
    line "No sign-off report at %s, so no comparison." $::env(BBM_REFERENCE)
  }

  set titles {max "setup, worst endpoints" min "hold, worst endpoints"}
  set table_rows {}
  dict for {key result} $results {
    dict for {side paths} [dict get $result paths] {
      line ""
      line "%s, %s" $key [dict get $titles $side]
      set rank 0
      foreach path $paths {
        dict with path {}
        incr rank
        set from [expr {$start_pin ne "" ? $start_pin : $start}]
        line "%2d  slack %.4f  %s -> %s (group %s)" $rank $slack $from $end $group
        line "    limited by %s" $limit
        set sign [expr {$side eq "max" ? -1.0 : 1.0}]
        line "    clocks: launch %.4f, capture %.4f, pessimism removed %.4f, uncertainty %.4f" \
          $launch $capture [expr {abs($crpr)}] [expr {$sign * $uncertainty}]
        line "    data: start %.4f, cells %.4f (%d), wires %.4f, pads %.4f, input delay %.4f" \
          $start_arc $cells $stages $wires $pads $input
        set ends {}
        if {$check_kind ne ""} {
          lappend ends [format "%s time %.4f" $check_kind [expr {$sign * $check}]]
        }
        if {$output != 0} {
          lappend ends [format "output delay %.4f" [expr {$sign * $output}]]
        }
        if {$bound != 0} {
          lappend ends [format "bound %.4f" $bound]
        }
        line "    end: %s" [join $ends ", "]
        lappend table_rows [list "[expr {$side eq "max" ? "setup" : "hold"}], $key" $from $end $slack $limit]
      }
    }
  }
  set summary [file join $out worst_paths.txt]
  set file [open $summary w]
  puts $file [join $lines \n]
  close $file

  # Write the table excerpt for a run record
  set rst [file join $out worst_paths.rst]
  set file [open $rst w]
  puts $file ".. Written by flow/worst_paths.tcl from $::env(BBM_IN)"
  puts $file ""
  puts $file ".. list-table::"
  puts $file "   :header-rows: 1"
  puts $file ""
  foreach row [concat [list {Check {Start point} {End point} {Slack (ns)} {Limited by}}] $table_rows] {
    lassign $row check from end slack limit
    if {$check ne "Check"} {
      set from "``$from``"
      set end "``$end``"
    }
    puts $file "   * - $check"
    foreach cell [list $from $end $slack $limit] {
      puts $file "     - $cell"
    }
  }
  close $file
  puts [join $lines \n]
  puts "worst paths: wrote $summary and $rst"
}
