# Parasitics of the routed chip

foreach name {BBM_DEF BBM_VIEWS BBM_OUT} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set start_time [clock seconds]
set out $::env(BBM_OUT)
file mkdir $out

# Read the views that the layout was made with
set file [open $::env(BBM_VIEWS)]
set lefs 0
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 2 && [lindex $line 0] in {tech lef}} {
    read_lef [lindex $line 1]
    incr lefs
  }
}
close $file
if {$lefs < 2} {
  error "extract: $::env(BBM_VIEWS) names $lefs views"
}
read_def $::env(BBM_DEF)

# Extract with the kit's nominal rules
# Via resistance stays as the technology LEF gives it, which is what sign-off takes.
set rules [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
extract_parasitics -ext_model_file $rules
set typical [file join $out typ.spef]
write_spef $typical

# Scale capacitance for the slow and fast corners
# Sign-off takes the kit's rules 12% up at the slow corner and 12% down at the fast one.
set file [open $typical]
set text [read $file]
close $file
if {[string first "*C_UNIT 1 PF" $text] < 0} {
  error "extract: $typical does not give capacitance in 1 PF units"
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  set file [open [file join $out $corner.spef] w]
  puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
  close $file
}

# Count the nets of each corner
foreach corner {slow typ fast} {
  set path [file join $out $corner.spef]
  set file [open $path]
  set nets [regexp -all -line {^\*D_NET } [read $file]]
  close $file
  if {$nets == 0} {
    error "extract: $path holds no net"
  }
  puts "extract: wrote $path with $nets nets"
}
puts "extract: finished in [expr {[clock seconds] - $start_time}] s"
