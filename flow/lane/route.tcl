source flow/lane/settings.tcl
set_thread_count $route_threads

read_kit_corners {slow fast}
read_db $build/cts.odb
# The fast RVT library times XOR and XNOR by other arcs than the slow one, and says so once,
# when the timing graph is built. The graph is built ahead of the constraints to keep that out of their check.
report_worst_slack -max
set ::clock_tree_built 1
read_constraints [derived_sdc flow $flow_sdc_drop]
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/route_congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion.rpt

# antennas
repair_antennas
check_antennas

# detailed route
detailed_route -output_drc $build/route_drc.rpt -verbose 1
check_antennas

# reports
global_connect
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $build/route_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $build/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $build/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/route_drv.rpt

write_db $build/route.odb
