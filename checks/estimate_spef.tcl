# Placed databases have no extracted parasitics, so the flat timing of a placed stage reads these estimates.
foreach name {CHECK_DB CHECK_SPEF} {
  if {![info exists ::env($name)]} {
    error "set $name"
  }
}
source flow/lane/settings.tcl

set libs [concat [corner_libs SS] $macro_libs]
if {[info exists ::env(LANE_LIB)]} {
  lappend libs $::env(LANE_LIB)
}
foreach file [concat $::env(CHECK_DB) $libs] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}

# The wire values are in library units, so the libraries come first.
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
source $rc_script
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
puts "wrote $::env(CHECK_SPEF) from $::env(CHECK_DB)"
