# Memory paths at the slow corner

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
foreach name {BBM_IN BBM_SDC} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}

read_timing_views
read_db $::env(BBM_IN)
read_sdc $::env(BBM_SDC)
set_wire_values
set_routing_layers -signal $signal_layers

# Time the paths as g110/unit_paths.tcl does
if {[info exists ::env(BBM_PROPAGATED)] && $::env(BBM_PROPAGATED) ne {}} {
  set_propagated_clock [get_clocks $::env(BBM_PROPAGATED)]
}
estimate_parasitics -placement

# Summarize the worst setup path of each endpoint among the paths given
proc path_summary {paths} {
  set count 0
  set failing 0
  set worst {}
  set worst_path {}
  foreach path $paths {
    set slack [get_property $path slack]
    incr count
    if {$slack < 0.0} {
      incr failing
    }
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
      set worst_path $path
    }
  }
  return [list $count $failing $worst $worst_path]
}

# Find pins of an instance by their library names
proc pins_named {inst pattern} {
  set found {}
  foreach pin [get_pins -of_objects [get_cells [inst_name $inst]]] {
    if {[string match $pattern [get_property $pin lib_pin_name]]} {
      lappend found $pin
    }
  }
  return $found
}

proc inst_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Short name of a memory half: the wrapper's instance name
proc memory_name {inst} {
  set parts [split [inst_name $inst] .]
  return [lindex $parts end-1]
}

set out [open [file join $::env(BBM_OUT) memory_paths.txt] w]
set worst_file [file join $::env(BBM_OUT) memory_worst_paths.txt]
file delete -force $worst_file
set limit 100000

# List the reads and inputs of every memory half
# A read runs through the half's data outputs into its read register, and the sums' write data
# reach the data inputs of both columns.
puts $out [format "%-16s %-8s %9s %8s %10s  %s" memory pins endpoints failing worst_ns "worst path"]
set macros [lsort -command {apply {{a b} {string compare [memory_name $a] [memory_name $b]}}} [instances_of RM_IHPSG13_*]]
foreach inst $macros {
  set memory [memory_name $inst]
  foreach {group pattern direction} {
    read     *_DOUT* through
    din      *_DIN* to
    address  *_ADDR* to
    enables  *_?EN to
  } {
    set pins [pins_named $inst $pattern]
    if {![llength $pins]} {
      continue
    }
    set paths [find_timing_paths -path_delay max -$direction $pins -group_path_count $limit -endpoint_path_count 1 \
      -slack_max 1e6]
    lassign [path_summary $paths] count failing worst worst_path
    if {$worst eq {}} {
      puts $out [format "%-16s %-8s %9d %8s %10s" $memory $group 0 - -]
      continue
    }
    set route "[get_full_name [get_property $worst_path startpoint]] -> [get_full_name [get_property $worst_path endpoint]]"
    puts $out [format "%-16s %-8s %9d %8d %10.3f  %s" $memory $group $count $failing $worst $route]
    if {![info exists group_worst($group)] || $worst < [lindex $group_worst($group) 0]} {
      set group_worst($group) [list $worst $direction $pins]
    }
  }
}

# Write the worst path of each pin group in full
foreach group [lsort [array names group_worst]] {
  lassign $group_worst($group) worst direction pins
  report_checks -path_delay max -$direction $pins -group_path_count 1 -format full_clock_expanded -digits 3 \
    -fields {capacitance slew fanout} >> $worst_file
}

# List the swap into the bank selects and their paths on to the macros
set selects {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *bank_select* [inst_name $inst]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    lappend selects [inst_name $inst]
  }
}
puts $out ""
puts $out "bank select registers: [llength $selects]"
if {[llength $selects]} {
  set select_cells [get_cells $selects]
  foreach {group direction} {"swap into the selects" to "selects onward" from} {
    if {$direction eq "to"} {
      set pins [get_pins -of_objects $select_cells -filter "lib_pin_name == D"]
    } else {
      set pins [get_pins -of_objects $select_cells -filter "direction == output"]
    }
    set paths [find_timing_paths -path_delay max -$direction $pins -group_path_count $limit -endpoint_path_count 1 \
      -slack_max 1e6]
    lassign [path_summary $paths] count failing worst worst_path
    if {$worst eq {}} {
      puts $out [format "%-22s no paths" $group]
      continue
    }
    set route "[get_full_name [get_property $worst_path startpoint]] -> [get_full_name [get_property $worst_path endpoint]]"
    report_checks -path_delay max -$direction $pins -group_path_count 1 -format full_clock_expanded -digits 3 \
      -fields {capacitance slew fanout} >> $worst_file
    puts $out [format "%-22s %9d endpoints %8d failing, worst %.3f ns  %s" $group $count $failing $worst $route]
  }
}
close $out

set report [open [file join $::env(BBM_OUT) memory_paths.txt]]
puts -nonewline [read $report]
close $report
puts "memory paths: [llength $macros] memories in [file join $::env(BBM_OUT) memory_paths.txt]"
