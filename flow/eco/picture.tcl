source [file join [file dirname [info script]] .. top settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $lane_lef
read_def $results/eco_routed.def

set options {}
foreach {control value} {
  Nets/Power false
  Nets/Ground false
  Instances/Physical/Welltap false
  Instances/Physical/Endcap false
  Blockages/Placement false
} {
  lappend options -display_option [list $control $value]
}

# the ECO's cells, marked afterwards from their places
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco_* $name] || [string match {u_apb.reg_single*} $name] || [string match {u_timing.force_single*} $name]
      || [string match {u_apb.held\\\[94\\\]*} $name] || [string match {u_apb.copy\\\[94\\\]*} $name]} {
    lappend cells $inst
  }
}
puts "picture: [llength $cells] cells of the ECO"
set picture [setting PICTURE runs/ulc_eco.png]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
save_image -width 3000 {*}$options $picture
save_image -area [list 0 [expr {$height - 60}] 60 $height] -width 1200 {*}$options [file rootname $picture]_west.png
save_image -area [list 700 [expr {$height - 60}] 840 $height] -width 1600 {*}$options [file rootname $picture]_hub.png

# places of the cells in microns, after the die's size
set marks [open [file rootname $picture]_marks.txt w]
puts $marks [format "%.3f %.3f" $width $height]
foreach inst $cells {
  set box [$inst getBBox]
  puts $marks [format "%.3f %.3f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $marks
