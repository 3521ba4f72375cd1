# Chip finish

source [file join [file dirname [file normalize [info script]]] common.tcl]
foreach name {BBM_IN BBM_SDC BBM_SHIFT_SDC BBM_TOP} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set start_time [clock seconds]
set out $::env(BBM_OUT)

# Load the routed design with the views of both corners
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
  set input [file join $input route.odb]
}
read_db $input
set block [ord::get_db_block]

# Fill the rows
# Decap cells break the kit's Metal1 spacing rule, so the rows get plain fill cells alone.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose
set fillers [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] sg13g2_fill_*]]
puts "final: $fillers fill cells"

# Check the wiring
set routed [design_is_routed -verbose]
set opens [check_wiring]
drt::check_drc -output_file [file join $out drc.rpt]
set file [open [file join $out drc.rpt]]
set markers [regexp -all -inline -line {^\s*srcs:.*$} [read $file]]
close $file
set on_supplies 0
foreach marker $markers {
  if {![string match *net:* [regsub -all {net:(VDD|VSS|IOVDD|IOVSS)\M} $marker {}]]} {
    incr on_supplies
  }
}
set antennas [check_antennas -report_file [file join $out antenna.rpt]]
puts "final: routed $routed, $opens wiring faults, [llength $markers] router violations\
  ($on_supplies on supply wiring alone), $antennas antenna violations"

# Write what sign-off reads
write_db [file join $out final.odb]
write_def [file join $out $::env(BBM_TOP).def]
write_verilog -remove_cells $fill_cells [file join $out $::env(BBM_TOP).v]
set views [open [file join $out views.txt] w]
puts $views "tech $tech_lef"
foreach lef $cell_lefs {
  puts $views "lef $lef"
}
close $views
puts "final: wrote final.odb, $::env(BBM_TOP).def, $::env(BBM_TOP).v and views.txt in $out"

# Extract the wires for each corner
# The kit's rules are nominal. Sign-off scales their capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one, and so does this report. The nets from the bond pads to the pads are left
# out: they join by abutment, so sign-off's extractor finds no wire on them, where this one counts
# 1.5 pF of pad metal on each.
set_wire_values
set rules [file join $pdk_root ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
extract_parasitics -ext_model_file $rules
set inner_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getBTerms]]} {
    lappend inner_nets [$net getName]
  }
}
set spef [file join $out $::env(BBM_TOP).spef]
write_spef -nets [get_nets $inner_nets] $spef
set file [open $spef]
set text [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  set file [open [file join $out ${corner}.spef] w]
  puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $file
  read_spef -name $corner [file join $out ${corner}.spef]
}

# Time both modes at both corners
set ::clock_tree_built 1
read_sdc -mode func $::env(BBM_SDC)
read_sdc -mode shift $::env(BBM_SHIFT_SDC)
set scene_names {}
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
  foreach {corner libs} [list slow $slow_libs fast $fast_libs] {
    define_scene ${mode}_$corner -mode $mode -liberty $libs -spef $corner
    lappend scene_names ${mode}_$corner
  }
}
set_mode func

# Report both modes at both corners
report_design_area
report_clock_skew -digits 3
set summary [open [file join $out slack.txt] w]
puts $summary [format "%-12s %10s %10s" scene setup_ns hold_ns]
foreach scene $scene_names {
  puts $summary [format "%-12s %10.3f %10.3f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
close $summary
set summary [open [file join $out slack.txt]]
puts -nonewline [read $summary]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $out limits.txt]
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded -digits 3 \
  > [file join $out final_paths.txt]
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded -digits 3 \
  > [file join $out final_hold_paths.txt]
puts "final: done in [expr {[clock seconds] - $start_time}] s"
