source [file join [file dirname [info script]] settings.tcl]

read_db $results/eco.odb
read_corners
set ::clock_tree_built 1
source $rc_script

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net $power_net
check_power_grid -net $ground_net

# Extraction drops the router's patches, so the database and the DEF are written ahead of it.
write_db $results/final.odb
write_def $results/final.def

# GDS
# The lane's GDS carries its own copies of the kit's cells and vias, so each cell is read once.
set python [setting PYTHON_EXE python3]
puts [exec $python [file join [file dirname [info script]] .. merge_gds.py] $results/final.def $design_top \
  $results/final.gds --tech $kit_lyt --empty $empty_cells --lef $tech_lef {*}$cell_lefs $lane_lef \
  --gds {*}$cell_gds $lane_gds --read-once 2>@1]

# extracted timing
# The constraints follow the parasitics, as in sign-off, since the port budgets count from the
# register nearest the mean arrival; the parasitics are read again for the ports' loads.
extract_routed $results/final.def $results/final.spef
read_spef $results/final.spef
read_sdc $sdc_file
read_spef $results/final.spef
report_design_area
report_clock_skew
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
foreach corner [dict keys $corner_process] {
  report_checks -corner $corner -path_delay max -group_path_count 20 -format end > $results/final_setup_$corner.rpt
  report_checks -corner $corner -path_delay max -fields {slew cap fanout} -format full_clock_expanded >> $results/final_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 20 -format end > $results/final_hold_$corner.rpt
  report_checks -corner $corner -path_delay min -fields {slew cap fanout} -format full_clock_expanded >> $results/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_drv.rpt
