source [file join [file dirname [info script]] eco_procs.tcl]

eco_session route.odb route.spef

# The session reads the same extraction as sign-off, so the margin covers only what the reroute
# of the changed nets moves.
set eco_margin 10.0
set block [ord::get_db_block]

proc failing {margin} {
  find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 -endpoint_path_count 1
}

proc cells_on {end} {
  set found {}
  foreach pin [[$end path] pins] {
    set inst [$pin instance]
    if {$inst ne "NULL" && [get_full_name $inst] ne "" && [get_full_name $inst] ni $found} {
      lappend found [get_full_name $inst]
    }
  }
  return $found
}

proc single_load {name} {
  set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  expr {[llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]] == 1}
}

proc hold_buffers_on {end} {
  global taken
  set found {}
  foreach name [cells_on $end] {
    if {[string match hold* $name] && $name ni $taken && [single_load $name]} {
      lappend found $name
    }
  }
  return $found
}

# the least hold slack through the endpoint and through each of the buffers, since a buffer
# may feed other endpoints too
proc hold_through {endpoint buffers} {
  set slack [get_property $endpoint slack_min]
  foreach name $buffers {
    set slack [expr {min($slack, [get_property [get_pins $name/Y] slack_min])}]
  }
  return $slack
}

# hold buffers on the input ports
# Hold was repaired after the tree on estimated clock wires, and the input ports' paths came out
# of routing with 8 to 11 hold buffers and 100 ps of hold slack at FF. Their setup then hangs on
# which register near the mean the port budgets count from, which moves their slack by 30 ps
# from one extraction to the next. Hold buffers with a single load are taken out of each input
# port's paths while the hold slack at both corners stays above 35 ps. A buffer takes about 28 ps
# at SS and 12 to 17 ps at FF.
set hold_target 35.0
set hold_cost 17.0
set setup_gain 25.0
set taken {}
set inputs [get_ports {alloc_valid alloc_data* strobe_* du_ready}]
foreach end [find_timing_paths -path_delay min -from $inputs -group_path_count 1000 -endpoint_path_count 1] {
  set endpoint [lindex [[$end path] pins] 0]
  set found [hold_buffers_on $end]
  set hold [hold_through $endpoint $found]
  set allowed [expr {max(0, int(floor(($hold - $hold_target) / $hold_cost)))}]
  lappend taken {*}[lrange $found 0 [expr {$allowed - 1}]]
}
puts "eco: [llength $taken] hold buffers out of the input ports' paths"

# hold buffers on other paths that miss setup
# On each path within the margin of missing setup, hold buffers go as far as the setup miss
# asks for and the path's hold slack at both corners allows.
foreach end [failing $eco_margin] {
  set endpoint [lindex [[$end path] pins] 0]
  set setup [expr {[get_property $endpoint slack_max]}]
  set found [hold_buffers_on $end]
  set hold [hold_through $endpoint $found]
  set want [expr {int(ceil(($eco_margin - $setup) / $setup_gain))}]
  set allowed [expr {max(0, int(floor(($hold - $hold_margin) / $hold_cost)))}]
  set found [lrange $found 0 [expr {min($want, $allowed) - 1}]]
  puts [format "%s: setup %.1f, hold %.1f, %d hold buffers out" [get_full_name $endpoint] $setup $hold [llength $found]]
  lappend taken {*}$found
}
puts "eco: [llength $taken] hold buffers out"

if {[llength $taken]} {
  set neighbours {}
  foreach name $taken {
    foreach pin {A Y} {
      foreach iterm [[[[$block findInst $name] findITerm $pin] getNet] getITerms] {
        lappend neighbours [[$iterm getInst] getName]
      }
    }
  }
  remove_buffers {*}$taken
  foreach name [lsort -unique $neighbours] {
    note_nets $name
  }
}

# weak repeaters on paths that still miss
# Long spine wires were buffered with BUFx2 and BUFx3, whose slews of 80 to 100 ps cost the
# flight from the far lanes. Each buffer on a path that still misses gets the next drive up.
set stronger {BUFx2 BUFx4f BUFx3 BUFx4f BUFx4 BUFx6f BUFx4f BUFx6f}
set resized 0
foreach end [failing $eco_margin] {
  foreach name [cells_on $end] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_\w+)$} $master -> drive flavour] || ![dict exists $stronger $drive]} {
      continue
    }
    set bigger [[ord::get_db] findMaster "[dict get $stronger $drive]_$flavour"]
    if {$bigger eq "NULL"} {
      continue
    }
    $inst swapMaster $bigger
    note_nets $name
    incr resized
  }
}
puts "eco: $resized buffers resized"

# hold margin at the output ports
# Port budgets count from the register nearest the mean arrival, which another extraction can
# find elsewhere, and the short DU output paths then move by 15 ps or more. Their hold is repaired
# here against an output delay of -20 ps, which this session alone uses.
set outputs [get_ports {du_valid du_data* du_tag* alloc_ready ru_ready*}]
set_output_delay {*}[at_mean_arrival clk] -min -20 $outputs
repair_timing -hold -hold_margin 0

eco_finish eco
