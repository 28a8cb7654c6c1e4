source flow/lane/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $build/place.def

set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$build/place.png"}]
set options {}
foreach option {{Nets/Power false} {Nets/Ground false} {Layers/M5 false} {Layers/M6 false} {Instances/Physical/Welltap false} {Instances/Physical/Endcap false}} {
  lappend options -display_option $option
}
save_image -width 1000 {*}$options $picture
