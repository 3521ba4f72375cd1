# Layout picture

foreach name {BBM_DEF BBM_PICTURE} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

# Read the layout
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(BBM_DEF)

# Draw the whole die or a window of it
# The supply grid covers the cells at this scale, so it is left out unless BBM_SUPPLY is 1.
set options [list -resolution [expr {[info exists ::env(BBM_RESOLUTION)] ? $::env(BBM_RESOLUTION) : 1.0}]]
if {[info exists ::env(BBM_AREA)]} {
  lappend options -area $::env(BBM_AREA)
}
if {!([info exists ::env(BBM_SUPPLY)] && $::env(BBM_SUPPLY))} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
file delete -force $::env(BBM_PICTURE)
save_image {*}$options $::env(BBM_PICTURE)

# Check that the picture was written
# A tool that accepts save_image without drawing returns no error, so only the file tells.
if {![file isfile $::env(BBM_PICTURE)] || [file size $::env(BBM_PICTURE)] == 0} {
  puts "picture: FAIL no picture in $::env(BBM_PICTURE)"
  exit 1
}
puts "picture: wrote $::env(BBM_PICTURE) ([file size $::env(BBM_PICTURE)] bytes)"
