source [file join [file dirname [info script]] settings.tcl]

read_db [setting CHECK_DB $results/pdn.odb]

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set faults 0
proc fault {message} {
  global faults
  puts "fault: $message"
  incr faults
}
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}
proc track_offset {layer x} {
  global block
  set grid [lrange [[$block findTrackGrid $layer] getGridX] 0 1]
  return [expr {($x - [lindex $grid 0]) % ([lindex $grid 1] - [lindex $grid 0])}]
}

# die
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "die %.3f x %.3f um, aspect %.4f" \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] $aspect]
if {$aspect < 4.99 || $aspect > 5.01} {
  fault "die aspect $aspect is outside 4.99 to 5.01"
}

# lanes
set grid [$tech getManufacturingGrid]
set previous NULL
for {set k 0} {$k < $lane_count} {incr k} {
  set inst [$block findInst u_lane$k]
  if {$inst eq "NULL"} {
    fault "no u_lane$k"
    continue
  }
  set box [$inst getBBox]
  set orient [expr {$k in $mirrored_lanes ? "MY" : "R0"}]
  if {[$inst getOrient] ne $orient} {
    fault "u_lane$k is [$inst getOrient], not $orient"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fault "u_lane$k is not fixed"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fault "u_lane$k is off the manufacturing grid"
  }
  if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fault "u_lane$k leaves the die"
  }
  if {[$box yMin] != [dbu $lane_bottom]} {
    fault "u_lane$k stands at y [ord::dbu_to_microns [$box yMin]], not $lane_bottom"
  }
  if {$previous ne "NULL" && [$box xMin] - [$previous xMax] < [dbu $channel_width]} {
    fault "the channel west of u_lane$k is under $channel_width um"
  }
  set previous $box
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set pin [$iterm getBBox]
    if {[$layer getDirection] eq "VERTICAL" &&
        [track_offset $layer [expr {([$pin xMin] + [$pin xMax]) / 2}]]} {
      fault "u_lane$k/[$mterm getName] is off the [$layer getName] tracks"
    }
  }
}

# ports by edge
set south_lane_pins {}
for {set k 0} {$k < $lane_count} {incr k} {
  set inst [$block findInst u_lane$k]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match $south_port_pattern [[$iterm getMTerm] getName]]} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        set pin [$iterm getBBox]
        dict set south_lane_pins $net [expr {([$pin xMin] + [$pin xMax]) / 2}]
      }
    }
  }
}
set channel_west [[[$block findInst u_lane3] getBBox] xMax]
set channel_east [[[$block findInst u_lane4] getBBox] xMin]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
  if {![llength $boxes]} {
    fault "port $name has no pin"
    continue
  }
  set box [lindex $boxes 0]
  set edge ""
  if {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  }
  set want ""
  if {[string match $south_port_pattern $name] || $name eq $clock_port} {
    set want south
  }
  foreach pattern $west_port_patterns {
    if {[string match $pattern $name]} {
      set want west
    }
  }
  foreach pattern $east_port_patterns {
    if {[string match $pattern $name]} {
      set want east
    }
  }
  if {$edge ne $want} {
    fault "port $name is on the '$edge' edge, not the '$want' edge"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$name eq $clock_port && ($x <= $channel_west || $x >= $channel_east)} {
    fault "port $name is not in the channel between u_lane3 and u_lane4"
  }
  # in the routed strip the RU ports reach the lanes through their port buffers
  if {[string match $south_port_pattern $name] && ![info exists ::env(CHECK_ROUTED)]} {
    set net [$bterm getNet]
    if {![dict exists $south_lane_pins $net]} {
      fault "port $name reaches no lane pin directly"
    } elseif {[dict get $south_lane_pins $net] != $x} {
      fault "port $name is not right below its lane pin"
    }
  }
}

# pins clear of the grid
set supply {}
foreach net [list $power_net $ground_net] {
  if {[$block findNet $net] eq "NULL"} {
    fault "no supply net $net"
    continue
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend supply [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {![dict size $supply]} {
  fault "no power grid"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {![dict exists $supply $layer]} {
        continue
      }
      set gap [$layer getSpacing]
      foreach shape [dict get $supply $layer] {
        lassign $shape x0 y0 x1 y1
        if {[$box xMin] < $x1 + $gap && [$box xMax] > $x0 - $gap &&
            [$box yMin] < $y1 + $gap && [$box yMax] > $y0 - $gap} {
          fault "port [$bterm getName] is within [$layer getName] spacing of the grid"
        }
      }
    }
  }
}

# grid onto every M6 supply pin of every lane
# The lanes stand in R0 or MY, so a pin's rows keep their height above the
# lane's origin.
set lane_master [[ord::get_db] findMaster $lane_cell]
foreach net [list $power_net $ground_net] {
  set vias {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M6"} {
        lappend vias [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set rows {}
  foreach mpin [[$lane_master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6" && [$box dx] > [$lane_master getWidth] / 2} {
        lappend rows [list [$box yMin] [$box yMax]]
      }
    }
  }
  for {set k 0} {$k < $lane_count} {incr k} {
    set lane [[$block findInst u_lane$k] getBBox]
    set bare 0
    foreach row $rows {
      lassign $row low high
      set joined 0
      foreach {x y} $vias {
        if {$x > [$lane xMin] && $x < [$lane xMax] &&
            $y >= [$lane yMin] + $low && $y <= [$lane yMin] + $high} {
          set joined 1
          break
        }
      }
      if {!$joined} {
        incr bare
      }
    }
    if {$bare} {
      fault "$bare of the [llength $rows] $net pins of u_lane$k have no via to the grid"
    }
  }
}

# upper metals keep their resistance for the drop analysis
foreach layer {M8 M9} {
  if {[[$tech findLayer $layer] getResistance] <= 0} {
    fault "$layer has no resistance in the database"
  }
}

if {$faults} {
  error "floorplan check: $faults faults"
}
puts "floorplan check: pass"
