source flow/lane/settings.tcl

read_kit_corners {slow fast}
read_db $build/route.odb
# timing graph ahead of the constraints, as in the route stage
report_worst_slack -max
set ::clock_tree_built 1
read_constraints $sdc
source $rc_script

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/final.odb
write_def $build/final.def

# extracted timing
extract_routed $build/final.def $build/final.spef
read_spef $build/final.spef
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay max -group_path_count 10 -format end > $build/final_setup_$corner.rpt
  report_checks -corner $corner -path_delay max -fields {slew cap fanout} -digits 1 >> $build/final_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -format end > $build/final_hold_$corner.rpt
  report_checks -corner $corner -path_delay min -fields {slew cap fanout} -digits 1 >> $build/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_drv.rpt

# GDS
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
puts [exec $python flow/merge_gds.py $build/final.def $design $build/final.gds --tech $kit_lyt --empty $empty_cells \
  --lef $tech_lef {*}$cell_lefs {*}$macro_lefs --gds {*}$cell_gds 2>@1]
