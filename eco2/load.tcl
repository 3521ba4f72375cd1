# Database of the spliced ECO 2 layout

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
foreach name {BBM_DEF BBM_OUT} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}

# Read the layout with the flow's views and write it as the routed stage
read_physical_views
read_def $::env(BBM_DEF)
write_db [file join $::env(BBM_OUT) route.odb]
puts "load: wrote [file join $::env(BBM_OUT) route.odb]"
