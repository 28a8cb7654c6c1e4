source flow/lane/settings.tcl

read_kit
read_verilog $build/synth.v
link_design $design
read_constraints $sdc
source $rc_script
set_dont_use $dont_use

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site $site
source $tracks_script
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM columns
# Each pair stands back to back, the west column unmirrored and the east one mirrored,
# so that both pin edges face a channel.
set block [ord::get_db_block]
set large {}
set small {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend large [$inst getName] }
    fakeram_256x64 { lappend small [$inst getName] }
  }
}
set large [lsort -dictionary $large]
set small [lsort -dictionary $small]
if {[llength $large] != 16 || [llength $small] != 2} {
  error "expected 16 fakeram_256x128 and 2 fakeram_256x64, found [llength $large] and [llength $small]"
}

set slots {}
for {set pair 0} {$pair < 3} {incr pair} {
  set west [expr {$channel_width * ($pair + 1) + 2 * $macro_width * $pair}]
  foreach x [list $west [expr {$west + $macro_width}]] orient {R0 MY} {
    set heights [expr {$pair < 2 ? {84 84 84} : {84 84 42}}]
    set y [expr {$column_top - [tcl::mathop::+ {*}$heights] - $macro_gap * ([llength $heights] - 1)}]
    foreach height $heights {
      lappend slots [list $x $y $orient $height]
      set y [expr {$y + $height + $macro_gap}]
    }
  }
}
foreach slot $slots {
  lassign $slot x y orient height
  if {$height == 84} {
    set large [lassign $large name]
  } else {
    set small [lassign $small name]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# macro legality
set core [$block getCoreArea]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed $inst
  $inst setPlacementStatus FIRM
}

# rows and taps
lassign $macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x $halo_x -halo_width_y $halo_y

# pins
# The RU port goes on the south edge and every other port on the north edge, at the east end,
# which faces the hub in an unmirrored lane.
set north_names {}
set south_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regsub {\[.*} $name {}] in $south_ports} {
    lappend south_names $name
  } else {
    lappend north_names $name
  }
}

# Pins are placed on M5 tracks clear of the M5 straps. A pin within spacing of a strap makes
# the power grid stop that strap short of the top rails, which then feed the top row alone.
set nm {value { expr {round($value * 1000)} }}
set track_offset [apply $nm [dict get $pin_track offset]]
set track_pitch [apply $nm [dict get $pin_track pitch]]
set strap_pitch [apply $nm [dict get $m5_strap pitch]]
# the offset is the centre of the first strap
set strap_offset [apply $nm [expr {[dict get $m5_strap offset] - [dict get $m5_strap width] / 2}]]
set strap_span [apply $nm [expr {2 * [dict get $m5_strap width] + [dict get $m5_strap spacing]}]]
set clearance [apply $nm $pin_strap_clearance]
set keep_clear [list [expr {$strap_offset - $clearance}] [expr {$strap_offset + $strap_span + $clearance}]]

foreach names [list $south_names $north_names] span [list $south_pin_span $north_pin_span] \
    pitch [list $south_pin_pitch $north_pin_pitch] y [list 0 $die_height] {
  set names [lsort -dictionary $names]
  lassign [lmap value $span { apply $nm $value }] first last
  set step [apply $nm $pitch]
  set x $first
  foreach name $names {
    while 1 {
      set x [expr {$track_offset + $track_pitch * (($x - $track_offset + $track_pitch - 1) / $track_pitch)}]
      set phase [expr {$x % $strap_pitch}]
      if {$phase <= [lindex $keep_clear 0] || $phase >= [lindex $keep_clear 1]} break
      set x [expr {$x - $phase + [lindex $keep_clear 1]}]
    }
    if {$x > $last} {
      error "[llength $names] pins do not fit between [lindex $span 0] and [lindex $span 1] um"
    }
    place_pin -pin_name $name -layer $pin_layer -location [list [expr {$x / 1000.0}] $y] -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

report_design_area

write_db $build/floorplan.odb
