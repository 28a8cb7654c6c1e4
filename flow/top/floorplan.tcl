source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $lane_lef
read_verilog $netlist
link_design $design_top

set db [ord::get_db]
set block [ord::get_db_block]
set lane_master [$db findMaster $lane_cell]
if {$lane_master eq "NULL"} {
  error "$lane_lef has no macro $lane_cell"
}
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# die
# The height is rounded up to whole row pairs and the width follows from the
# aspect ratio, so that both edges fall on the row and site grids. The core
# stands back from the die edge, so that the grid's rails and via stacks stay
# inside the die and clear of the pins.
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set channel [dbu $channel_width]
set width [expr {$lane_count * $lane_width + ($lane_count - 1) * $channel + 2 * [dbu $end_margin]}]
set height [expr {[dbu $lane_bottom] + $lane_height + [dbu $spine_height]}]
set step [dbu $height_step]
set height [expr {max($height, int(ceil($width / $die_aspect)))}]
set height [expr {(($height + $step - 1) / $step) * $step}]
set width [expr {int(round($height * $die_aspect))}]
set die [lmap value [list 0 0 $width $height] { ord::dbu_to_microns $value }]
lassign $core_margin margin_x margin_y
set core [list $margin_x $margin_y [expr {[lindex $die 2] - $margin_x}] [expr {[lindex $die 3] - $margin_y}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $tracks_script
puts [format "die %.3f x %.3f um, lane %.3f x %.3f um, spine %.3f um" \
  [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] \
  [ord::dbu_to_microns $lane_width] [ord::dbu_to_microns $lane_height] \
  [ord::dbu_to_microns [expr {$height - [dbu $lane_bottom] - $lane_height}]]]

# track residues of the lane's pins
# Each vertical layer that carries lane pins gives one residue for R0 and one
# for MY. A lane is then moved east by the least amount that puts every pin
# on a track of the top.
set pin_layers {}
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getDirection] ne "VERTICAL"} {
        continue
      }
      set name [$layer getName]
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      dict lappend pin_layers $name $center
    }
  }
}
set residues {}
dict for {name centers} $pin_layers {
  set grid [lrange [[$block findTrackGrid [[$db getTech] findLayer $name]] getGridX] 0 1]
  set origin [lindex $grid 0]
  set pitch [expr {[lindex $grid 1] - $origin}]
  set counts {}
  foreach center $centers {
    dict incr counts [expr {$center % $pitch}]
  }
  set offset [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  if {[dict size $counts] > 1} {
    puts "warning: lane pins on $name lie on [dict size $counts] track offsets ($counts in dbu), $offset is taken"
  }
  dict set residues $name [list $pitch \
    [expr {($origin - $offset) % $pitch}] \
    [expr {($origin - $lane_width + $offset) % $pitch}]]
}

# lanes
set pitch_x [expr {$lane_width + $channel}]
set start_x [expr {($width - $lane_count * $lane_width - ($lane_count - 1) * $channel) / 2}]
set lane_y [dbu $lane_bottom]
set lane_end [expr {$start_x - $channel}]
for {set k 0} {$k < $lane_count} {incr k} {
  set inst [$block findInst u_lane$k]
  if {$inst eq "NULL"} {
    error "the netlist has no instance u_lane$k"
  }
  set mirrored [expr {$k in $mirrored_lanes}]
  set x [expr {max($start_x + $k * $pitch_x, $lane_end + $channel)}]
  for {set shift 0} {$shift < 4096} {incr shift} {
    set fits 1
    dict for {name residue} $residues {
      lassign $residue pitch normal flipped
      set want [expr {$mirrored ? $flipped : $normal}]
      if {($x + $shift) % $pitch != $want} {
        set fits 0
        break
      }
    }
    if {$fits} {
      break
    }
  }
  if {!$fits} {
    error "no track-aligned place for u_lane$k near $x"
  }
  set x [expr {$x + $shift}]
  set lane_end [expr {$x + $lane_width}]
  place_macro -macro_name u_lane$k \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $lane_y]] \
    -orientation [expr {$mirrored ? "MY" : "R0"}] -exact
  $inst setPlacementStatus FIRM
}

# rows, halos and taps
lassign $lane_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_cell} {
    set box [$inst getBBox]
    create_blockage -inst [$inst getName] -region [lmap value \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers

# south pins under each lane's own
set tech [$db getTech]
set lane_box [[$block findInst u_lane0] getBBox]
set spine_bottom [expr {[$lane_box yMax] + [dbu $halo_y]}]
for {set k 0} {$k < $lane_count} {incr k} {
  set inst [$block findInst u_lane$k]
  set widths {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match $south_port_pattern $name]} {
      dict incr widths [lindex [split $name {[}] 0]
    }
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match $south_port_pattern $name]} {
      continue
    }
    set base [lindex [split $name {[}] 0]
    if {[regexp {\[(\d+)\]$} $name -> bit]} {
      set port "$base\[[expr {$k * [dict get $widths $base] + $bit}]\]"
    } else {
      set port "$base\[$k\]"
    }
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "no port $port for u_lane$k/$name"
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$layer getDirection] ne "VERTICAL"} {
      set layer [$tech findLayer $pin_layer_vertical]
    }
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name $port -layer [$layer getName] -location [list $x 0] -force_to_die_boundary
  }
}

# clock pin in the channel between lanes 3 and 4
set west [[$block findInst u_lane3] getBBox]
set east [[$block findInst u_lane4] getBBox]
set x [ord::dbu_to_microns [expr {([$west xMax] + [$east xMin]) / 2}]]
place_pin -pin_name $clock_port -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary

# other pins on the spine's ends
set low [ord::dbu_to_microns $spine_bottom]
set high [expr {[ord::dbu_to_microns $height] - $pin_corner_keepout}]
set west_ports [lsort -unique [concat {*}[lmap pattern $west_port_patterns { get_ports -quiet $pattern }]]]
set east_ports [lsort -unique [concat {*}[lmap pattern $east_port_patterns { get_ports -quiet $pattern }]]]
set_io_pin_constraint -pin_names [lmap port $west_ports { get_full_name $port }] -region left:$low-$high
set_io_pin_constraint -pin_names [lmap port $east_ports { get_full_name $port }] -region right:$low-$high
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude top:* -exclude bottom:* -exclude left:0-$low -exclude right:0-$low \
  -corner_avoidance $pin_corner_keepout

# scan flops
# Flops become their scan twins here, before any placement, so that the
# placer sees their real size. Chains are stitched after global placement.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_\w+)$} $master -> kind suffix]} {
    continue
  }
  if {![dict exists $scan_swaps $kind]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_swaps $kind]$suffix]
  if {$twin eq "NULL"} {
    error "$master has no scan twin [dict get $scan_swaps $kind]$suffix"
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for their scan twins"

file mkdir $results
write_db $results/floorplan.odb
