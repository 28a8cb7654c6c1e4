source flow/lane/settings.tcl

# Each corner is written in a session of its own, because with several corners loaded every
# view gets the slow corner's clock to output, which hides hold misses at the top.
if {![info exists ::env(VIEW_CORNER)] || $::env(VIEW_CORNER) ni [dict keys $corner_process]} {
  error "set VIEW_CORNER to one of [dict keys $corner_process]"
}
set corner $::env(VIEW_CORNER)

read_kit_corners [list $corner]
read_db $build/final.odb

# The model would count the driving cell of the clock port into every arc, so the views
# are timed from a copy of the constraints without the drivers. Scan enable is left free,
# so that the scan ports keep their arcs for the top's shift mode.
set ::clock_tree_built 1
read_constraints [derived_sdc views_$corner [concat $flow_sdc_drop {{^set_driving_cell }}]]
source $rc_script

read_spef $build/final.spef
report_worst_slack -max
report_worst_slack -min

file mkdir $build/views
write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib

# corner-free views
if {$corner eq "typical"} {
  # Every occupied layer is blocked over the whole lane, pins included; the pins are
  # opened afterwards by flow/lane/open_pins.py, which writes views/$design.lef.
  write_abstract_lef -bloat_occupied_layers $build/${design}_blocked.lef
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $build/$design.v
  file copy -force $build/final.spef $build/$design.spef
}
