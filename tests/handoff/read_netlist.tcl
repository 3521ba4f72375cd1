# Netlist read-back of one mode and corner

foreach name {HANDOFF_VIEWS HANDOFF_MODE HANDOFF_CORNER HANDOFF_LIBS THREADS} {
  if {![info exists ::env($name)]} {
    puts "read_netlist: FAIL environment variable $name is not set"
    exit 2
  }
}
set views $::env(HANDOFF_VIEWS)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
sta::set_thread_count $::env(THREADS)

# Stop on a missing view
proc view {name} {
  set path [file join $::views $name]
  if {![file isfile $path] || [file size $path] == 0} {
    puts "read_netlist: FAIL $path is missing or empty"
    exit 1
  }
  return $path
}

set netlist [view bbm_chip.v]
set spef [view bbm_chip_$corner.spef]
set sdc [view bbm_chip_$mode.sdc]

# Read the kit libraries of the corner, then the chip
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $netlist
if {![link_design bbm_chip]} {
  puts "read_netlist: FAIL bbm_chip does not link"
  exit 1
}
puts "read_netlist: linked $netlist, [llength [get_cells *]] instances"

# Read the parasitics
if {[catch {read_spef $spef} message]} {
  puts "read_netlist: FAIL $spef: $message"
  exit 1
}

# List the drivers that the parasitics leave out
# Every net that a port shares (bond pad to pad) and every net without a load is exempt, since the
# extraction writes nothing for either. Any other bare driver means the SPEF does not fit the netlist.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set port_nets 0
set loadless 0
set bare {}
set listed 0
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr listed
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    incr port_nets
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    lappend bare $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_ports -quiet -of_objects $net]]} {
    incr port_nets
  } elseif {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr loadless
  } else {
    lappend bare $name
  }
}
if {![regexp {Found (\d+) unannotated drivers} $report -> found] || $found != $listed} {
  puts "read_netlist: FAIL cannot read the annotation report"
  exit 1
}
puts "read_netlist: $found drivers without parasitics, $port_nets on port nets, $loadless without loads"
if {[llength $bare]} {
  puts "read_netlist: FAIL [llength $bare] drivers have no parasitics in $spef, such as [lrange $bare 0 4]"
  exit 1
}

# Time the mode with the clocks propagated
read_sdc $sdc
set_propagated_clock [all_clocks]
set setup [worst_slack -max]
set hold [worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
  puts "read_netlist: FAIL no timed path in $mode at $corner"
  exit 1
}
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
puts [format "read_netlist: %s %s setup %.4f hold %.4f" $mode $corner $setup $hold]
