source [file join [file dirname [info script]] settings.tcl]

# A slow timing view of the placed lane, with ideal clocks and estimated
# wires, so that the top can time its paths to the lanes before the lane's
# own views exist. The lane's driving cells are left out of the constraints,
# since the view would otherwise count them into every arc.
set lane_macros [lmap name {fakeram_256x128 fakeram_256x64} { format %s/lib/NLDM/%s.lib $platform_dir $name }]
foreach lib [concat $slow_libs $lane_macros] {
  read_liberty $lib
}
read_db [setting LANE_DB build/ulc_lane/place.odb]
set constraints [file join [file dirname $lane_lib] lane_early.sdc]
set source [open [setting LANE_SDC constraints/ulc_lane.sdc]]
set target [open $constraints w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $constraints
source $rc_script
estimate_parasitics -placement
write_timing_model -library_name ulc_lane_early $lane_lib
