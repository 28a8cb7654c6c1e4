source flow/lane/settings.tcl

read_kit
read_db $build/scan_swap.odb
read_constraints $sdc
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -routability_driven -density $place_density

source flow/lane/scan_stitch.tcl
check_constraints

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# supplies of added cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $build/place_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $build/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $build/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_drv.rpt
report_cell_usage > $build/place_cells.rpt

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
