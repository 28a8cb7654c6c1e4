source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $lane_lef
read_def [setting PICTURE_DEF $results/place.def]

# cells, regions and pins without the grid
set options {}
foreach {control value} {
  Nets/Power false
  Nets/Ground false
  Instances/Physical/Welltap false
  Instances/Physical/Endcap false
  Blockages/Placement false
  Misc/Regions true
  Misc/Module\ view true
} {
  lappend options -display_option [list $control $value]
}
set picture [setting PICTURE runs/ulc_place.png]
save_image -width 3000 {*}$options $picture

# the west end and the hub, with the top of each lane
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set low [expr {$height - 70}]
set centre [expr {$width / 2}]
save_image -area [list 0 $low 100 $height] -width 1600 {*}$options [file rootname $picture]_west.png
save_image -area [list [expr {$centre - 100}] $low [expr {$centre + 100}] $height] -width 1600 \
  {*}$options [file rootname $picture]_hub.png
