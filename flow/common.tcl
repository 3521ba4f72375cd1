# Libraries and wire values

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]

if {![info exists ::env(BBM_OUT)]} {
  error "environment variable BBM_OUT is not set"
}
file mkdir $::env(BBM_OUT)
set_thread_count $threads

# Read the physical views
proc read_physical_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
}

# Read the slow corner
proc read_timing_views {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Set wire values and cell bars
proc set_wire_values {} {
  source $::wire_rc_script
  set_dont_use $::dont_use_cells
}

# Write both views of a stage
proc write_stage {stage} {
  write_db [file join $::env(BBM_OUT) $stage.odb]
  write_def [file join $::env(BBM_OUT) $stage.def]
  puts "wrote [file join $::env(BBM_OUT) $stage].odb and .def"
}

# Find instances by master name
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Find a site in the libraries
proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name in the libraries"
}

# Convert database units
proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
