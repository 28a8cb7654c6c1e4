# Targets of the outline that the flows' own floorplan checks leave open.
if {![info exists ::env(CHECK_LEVEL)] || $::env(CHECK_LEVEL) ni {lane top}} {
  error "set CHECK_LEVEL to lane or top"
}
set level $::env(CHECK_LEVEL)
set failures 0
proc verdict {name problems} {
  global failures
  if {[llength $problems]} {
    incr failures
    puts "FAIL $name"
    foreach problem $problems {
      puts "  $problem"
    }
  } else {
    puts "PASS $name"
  }
}
proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}
proc read_layout {def lefs} {
  foreach file [concat $lefs $def] {
    if {![file exists $file]} {
      error "$file is missing"
    }
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $def
}

if {$level eq "lane"} {
  source flow/lane/settings.tcl
  set def [expr {[info exists ::env(LANE_DEF)] ? $::env(LANE_DEF) : "$build/place.def"}]
  read_layout $def [concat $tech_lef $cell_lefs $macro_lefs]
  set block [ord::get_db_block]

  # utilization at placement
  # The channel is set in whole sites, which moves the figure by about 0.1 point, so half a point is allowed.
  set tolerance 0.5
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  puts [format "lane utilization %.2f%%, target %d%%" $utilization $utilization_target]
  set problems {}
  if {abs($utilization - $utilization_target) > $tolerance} {
    lappend problems [format "%.2f%% is more than %.1f point from %d%%" $utilization $tolerance $utilization_target]
  }
  verdict utilization $problems
} else {
  source flow/top/settings.tcl
  set def [setting TOP_DEF $results/place.def]
  read_layout $def [concat $tech_lef $cell_lefs $lane_lef]
  set block [ord::get_db_block]

  # plain channels between lanes
  set channel_limit 12.0
  set problems {}
  set spans {}
  for {set k 0} {$k < $lane_count} {incr k} {
    set inst [$block findInst u_lane$k]
    if {$inst eq "NULL"} {
      lappend problems "no u_lane$k"
      continue
    }
    set box [$inst getBBox]
    dict set spans $k [list [$box xMin] [$box xMax]]
    if {$k > 0 && [dict exists $spans [expr {$k - 1}]]} {
      set gap [expr {[$box xMin] - [lindex [dict get $spans [expr {$k - 1}]] 1]}]
      puts "channel west of u_lane$k: [microns $gap] um"
      if {$gap > [ord::microns_to_dbu $channel_limit]} {
        lappend problems "the channel west of u_lane$k is [microns $gap] um, over $channel_limit um"
      }
    }
  }
  verdict channels $problems

  # RU ports in lane order
  set widths {ru_valid 1 ru_ready 1 ru_data 32 ru_tag 8}
  set problems {}
  set counted 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^(ru_\w+)\[(\d+)\]$} [$bterm getName] -> port bit] || ![dict exists $widths $port]} {
      continue
    }
    set lane [expr {$bit / [dict get $widths $port]}]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    lassign [dict get $spans $lane] west east
    if {$x < $west || $x > $east} {
      lappend problems "[$bterm getName] at x [microns $x] um is not below u_lane$lane"
    }
    incr counted
  }
  set expected [expr {$lane_count * (1 + 1 + 32 + 8)}]
  if {$counted != $expected} {
    lappend problems "$counted RU port bits found, not $expected"
  }
  verdict ru_order $problems
}

if {$failures} {
  error "outline check: $failures failed"
}
puts "outline check: pass"
