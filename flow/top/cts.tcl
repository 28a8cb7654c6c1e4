source [file join [file dirname [info script]] settings.tcl]

read_db $results/place.odb
read_corners
set flow_sdc [flow_constraints]
read_sdc $flow_sdc
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads

# channels cleared of logic
# Global placement spread the hub's logic down the channel below it, and the router could not get
# its wires out through the channel's mouth. Soft blockages keep logic out of the channels and the
# end margins, and the cells are placed again from where they stand. The tree may still use them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set first [[$block findInst u_lane0] getBBox]
set low [ord::dbu_to_microns [$first yMin]]
set high [expr {[ord::dbu_to_microns [$first yMax]] + [lindex $lane_halo 1]}]
set edge [$core xMin]
for {set k 0} {$k <= $lane_count} {incr k} {
  if {$k < $lane_count} {
    set box [[$block findInst u_lane$k] getBBox]
    set west [$box xMin]
    set east [$box xMax]
  } else {
    set west [$core xMax]
    set east 0
  }
  create_blockage -region [list [ord::dbu_to_microns $edge] $low [ord::dbu_to_microns $west] $high] -soft
  set edge $east
}

# hub's fence removed
# The hub's registers were fenced at a density of 0.45 with their logic pushed out to both sides,
# so every net between them crossed the fence's edges, and global routing overflowed there by a
# factor of seven. Placed again from where they stand, without the fence, they stay at the hub.
# An empty region still keeps other cells out, so it goes too.
set hub [$block findGroup hub]
set fence [$hub getRegion]
foreach inst [$hub getInsts] {
  $hub removeInst $inst
}
odb::dbGroup_destroy $hub
odb::dbRegion_destroy $fence

estimate_parasitics -placement
global_placement -incremental -timing_driven -density $spine_density -random_seed $place_seed
release_buffers
detailed_placement
check_placement -verbose

# The platform takes clock wires at about 51 ohm/um, while the clock is routed on M4 to M7.
set_wire_rc -clock -layer $clock_wire_layer

# trees
# The lanes are sinks with the insertion delay of their views, so the hub's registers wait for
# the lanes' own trees. Estimates before and after are logged for the run record.
estimate_parasitics -placement
puts "before the tree"
report_worst_slack -max
report_worst_slack -min
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
release_buffers

# constraints against the built tree
set ::clock_tree_built 1
read_sdc $flow_sdc

# repair
estimate_parasitics -placement
puts "after the tree"
report_worst_slack -max
report_worst_slack -min
repair_design
release_buffers
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
release_buffers
repair_timing -hold -hold_margin $hold_margin
release_buffers
detailed_placement

# slew of the hold buffers
estimate_parasitics -placement
repair_design
release_buffers
detailed_placement
check_placement -verbose

global_connect
check_power_grid -net $power_net
check_power_grid -net $ground_net

# reports
estimate_parasitics -placement
report_design_area
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $results/cts_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded >> $results/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $results/cts_hold.rpt
report_checks -path_delay min -fields {slew cap fanout} -format full_clock_expanded >> $results/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/cts_drv.rpt

write_db $results/cts.odb
