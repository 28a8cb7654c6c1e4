source [file join [file dirname [info script]] settings.tcl]

# One corner a session, since with several loaded every model takes the slow corner's clock to
# output, which hides hold misses at the multiplexer.
set corner [setting VIEW_CORNER ""]
if {![dict exists $view_process $corner]} {
  error "set VIEW_CORNER to one of [dict keys $view_process]"
}
define_corners $corner
foreach lib [concat [corner_libs [dict get $view_process $corner]] [list $lane_views/${lane_cell}_$corner.lib]] {
  read_liberty -corner $corner $lib
}
read_db $results/final.odb
set ::clock_tree_built 1
source $rc_script

# The model would count the input drivers into every arc, the clock port's among them, so it is
# timed without them. Scan enable is left free, as in the lane's views, so that the scan ports
# keep their arcs for shift mode. Its own paths are cut, as in the layout, since it is held in
# both modes and its tree was never built for 1 ns. The resets keep their hold arcs, which
# shift mode checks and the functional mode cuts.
set dropped {{^set_driving_cell } {^set_case_analysis .*scan_en}}
foreach {port clock} $reset_ports {
  lappend dropped "^set_false_path -hold -from \\\[get_ports $port\\\]"
}
set view_sdc [filtered_sdc $sdc_file views_$corner $dropped]
read_spef $results/final.spef
read_sdc $view_sdc
set_false_path -from [get_ports $scan_enable_port]
read_spef $results/final.spef
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name ${design_top}_$corner $handoff/${design_top}_$corner.lib
