source [file join [file dirname [info script]] settings.tcl]

read_db $results/final.odb
set block [ord::get_db_block]

# supply pins
# The grid makes its M9 straps the supply pins. The M8 straps across the strip become pins as
# well, so that the multiplexer's grid may land on either layer.
foreach name [list $power_net $ground_net] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no supply port $name"
  }
  set added 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr added
    }
  }
  if {!$added} {
    error "$name has no M8 strap"
  }
  puts "$name: $added M8 straps made pins"
}

# Every occupied layer is blocked over the whole strip, pins included, and the signal pins are
# opened afterwards from the edge, as in the lane's abstract. The kit's Pad layer is a routing
# layer too, which the strip leaves empty, so every routing layer gets an obstruction first.
set die [$block getDieArea]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
}
write_abstract_lef -bloat_occupied_layers $work/${design_top}_blocked.lef

write_verilog -remove_cells [concat $fill_cells $tap_cell] $handoff/$design_top.v
