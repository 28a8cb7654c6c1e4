source flow/lane/settings.tcl

set def [expr {[info exists ::env(LANE_DEF)] ? $::env(LANE_DEF) : "$build/place.def"}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set passes 0
proc report_check {name problems} {
  global failures passes
  if {[llength $problems]} {
    lappend failures $name
    puts "FAIL $name"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
    if {[llength $problems] > 10} {
      puts "  and [expr {[llength $problems] - 10}] more"
    }
  } else {
    incr passes
    puts "PASS $name"
  }
}
proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![[$inst getMaster] isFiller]} {
    lappend cells $inst
  }
}

# utilization
set area 0
foreach inst [concat $macros $cells] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $area / $core_area}]
puts [format "utilization %.1f%% (target %d%%, ceiling %d%%)" $utilization $utilization_target $utilization_ceiling]
report_check utilization [expr {$utilization > $utilization_ceiling ? [list [format "%.1f%% is over the ceiling" $utilization]] : {}}]

# macros and keep-outs
set problems {}
lassign $macro_halo halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$macro getName] lies outside the core"
  }
  if {![$macro isFixed]} {
    lappend problems "[$macro getName] is not fixed"
  }
  set keep_out [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMin] < [lindex $keep_out 2] && [$cell xMax] > [lindex $keep_out 0] && [$cell yMin] < [lindex $keep_out 3] && [$cell yMax] > [lindex $keep_out 1]} {
      lappend problems "[$inst getName] lies in the keep-out of [$macro getName]"
    }
  }
}
report_check keep_outs $problems

# pin edges of the macros
# A macro's signal pins must face a channel: a strip of half the channel's width beside that edge holds
# no other macro and lies inside the core.
set problems {}
set channel [ord::microns_to_dbu [expr {$channel_width / 2}]]
foreach macro $macros {
  set box [$macro getBBox]
  set sides {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      dict incr sides west
    } elseif {[$pin xMax] == [$box xMax]} {
      dict incr sides east
    } else {
      dict incr sides other
    }
  }
  if {[dict size $sides] != 1 || [dict exists $sides other]} {
    lappend problems "[$macro getName] ([$macro getOrient]) has pins on [dict keys $sides]"
    continue
  }
  if {[dict keys $sides] eq "west"} {
    set strip [list [expr {[$box xMin] - $channel + 1}] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel - 1}] [$box yMax]]
  }
  lassign $strip x0 y0 x1 y1
  if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
    lappend problems "[$macro getName] faces the edge of the core"
    continue
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other_box xMin] < $x1 && [$other_box xMax] > $x0 && [$other_box yMin] < $y1 && [$other_box yMax] > $y0} {
      lappend problems "[$macro getName] faces [$other getName] across less than a channel"
    }
  }
}
report_check macro_orientation $problems

# pin sides
set problems {}
lassign $north_pin_span north_first north_last
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend problems "$name has no pin"
    continue
  }
  set box [$bterm getBBox]
  set south [expr {[regsub {\[.*} $name {}] in $south_ports}]
  if {$south} {
    if {[$box yMin] != [$die yMin]} {
      lappend problems "$name is not on the south edge ([microns [$box xMin]] [microns [$box yMin]])"
    }
  } elseif {[$box yMax] != [$die yMax]} {
    lappend problems "$name is not on the north edge ([microns [$box xMin]] [microns [$box yMin]])"
  } elseif {[ord::dbu_to_microns [$box xCenter]] < $north_first - $north_pin_pitch || [ord::dbu_to_microns [$box xCenter]] > $north_last + $north_pin_pitch} {
    lappend problems "$name is not at the east end of the north edge ([microns [$box xCenter]])"
  }
}
report_check pin_sides $problems

# routing layers
set top_level [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
set problems {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend problems "[$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach {layer} [lsort -unique [lmap shape [$wire getShapes] { [$shape getTechLayer] getName }]] {
      if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} {
        lappend problems "[$net getName] is routed on $layer"
      }
    }
  }
}
report_check routing_layers $problems

# scan chains
# Each chain is followed from scan_in[k] through buffers and inverters to exactly one scan input at a
# time, until it reaches scan_out[k].
proc chain_loads {net} {
  set found {}
  set visited {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set kind [[$inst getMaster] getName]
      if {[string match SDF* $kind] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match BUF* $kind] || [string match INV* $kind]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $found
}

set problems {}
set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set kind [[$inst getMaster] getName]
  if {[string match SDF* $kind]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match DFF* $kind]} {
    set excluded 0
    foreach pattern $scan_excluded {
      if {[string match $pattern [$inst getName]]} { set excluded 1 }
    }
    if {!$excluded} {
      lappend plain_flops [$inst getName]
    }
  }
}
foreach name $plain_flops {
  lappend problems "$name is not a scan flop"
}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  while 1 {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      lappend problems "chain $chain splits or stops after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]: $loads"
      break
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain ends on $target"
      }
      break
    }
    set name [$target getName]
    if {[dict get $scan_flops $name]} {
      lappend problems "$name is on two chains"
      break
    }
    dict set scan_flops $name 1
    incr length
    set last $target
    set net [[$target findITerm QN] getNet]
  }
  if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
    lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
}
dict for {name seen} $scan_flops {
  if {!$seen} {
    lappend problems "$name is on no chain"
  }
}
puts "chain lengths: $lengths"
report_check scan_chains $problems

puts "[expr {$passes}] passed, [llength $failures] failed"
if {[llength $failures]} {
  exit 1
}
