source [file join [file dirname [info script]] settings.tcl]

if {$route_start eq "detailed"} {
  read_db $results/groute.odb
} else {
  read_db $results/cts.odb
}
read_corners
set ::clock_tree_built 1
read_sdc [flow_constraints]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads

if {$route_start ne "detailed"} {
  # global route
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_report_file $results/route_congestion.rpt -verbose

  # repair on global routes
  estimate_parasitics -global_routing
  puts "at global route"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  repair_design
  release_buffers
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  release_buffers
  repair_timing -hold -hold_margin $hold_margin
  release_buffers

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $results/route_congestion.rpt

  estimate_parasitics -global_routing
  puts "after repair on global routes"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 20 -format end > $results/groute_setup.rpt
  report_checks -path_delay max -fields {slew cap fanout} >> $results/groute_setup.rpt
  report_checks -path_delay min -group_path_count 20 -format end > $results/groute_hold.rpt
  write_db $results/groute.odb
  if {$route_stop eq "global"} {
    exit
  }
}

# detailed route
# ASAP7's LEF has no antenna rules, so there is nothing to repair before it.
detailed_route -output_drc $results/route_drc.rpt -verbose 1

# reports
global_connect
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $results/route_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} >> $results/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $results/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/route_drv.rpt

write_db $results/route.odb
write_def $results/route.def

# parasitics for the eco
extract_routed $results/route.def $results/route.spef
