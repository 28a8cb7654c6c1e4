source [file join [file dirname [info script]] settings.tcl]

read_db $results/route.odb
read_corners
set ::clock_tree_built 1
read_sdc [flow_constraints]
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads

proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set_propagated_clock [all_clocks]
}

read_parasitics $results/route.spef
puts "before the eco"
report_worst_slack -max
report_worst_slack -min
report_tns

# Sign-off extracts afresh and read up to 22 ps worse than this session on the paths that
# missed, so the eco aims for that much slack.
set eco_margin 25.0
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

# hold buffers on paths that miss setup
# Hold was repaired after the tree on estimated clock wires. Routed, the clocks of some port
# registers come out earlier than the estimate, so their paths keep 100 ps of hold slack in
# buffers and miss setup. On each such path, hold buffers with a single load are taken out, as
# many as the setup miss asks for and the path's hold slack at both corners allows.
set setup_gain 20.0
set hold_cost 30.0
set taken {}
foreach end [failing $eco_margin] {
  set endpoint [lindex [[$end path] pins] 0]
  set setup [expr {[get_property $endpoint slack_max]}]
  set hold [expr {[get_property $endpoint slack_min]}]
  set want [expr {int(ceil(($eco_margin - $setup) / $setup_gain))}]
  set allowed [expr {max(0, int(floor(($hold - $hold_margin) / $hold_cost)))}]
  set found {}
  foreach name [cells_on $end] {
    if {[string match hold* $name] && $name ni $taken && [single_load $name]} {
      lappend found $name
    }
  }
  set found [lrange $found 0 [expr {min($want, $allowed) - 1}]]
  puts [format "%s: setup %.1f, hold %.1f, %d hold buffers out" [get_full_name $endpoint] $setup $hold [llength $found]]
  lappend taken {*}$found
}
puts "eco: [llength $taken] hold buffers out"

# the nets around each change, whose wires are redone
set touched {}
proc note_nets {name} {
  global block touched
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    return
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}

global_route -start_incremental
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

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# hold margin at the output ports
# Port budgets count from the register nearest the mean arrival, which another extraction can
# find elsewhere, and the short DU output paths then move by 15 ps or more. Their hold is repaired
# here against an output delay of -20 ps, which this session alone uses.
set outputs [get_ports {du_valid du_data* du_tag* alloc_ready ru_ready*}]
set_output_delay {*}[at_mean_arrival clk] -min -20 $outputs
repair_timing -hold -hold_margin 0

# legalize, and redo the wires of every net whose pins moved or are new
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
    note_nets $name
  }
}
set cleared 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: wires of $cleared nets cleared"
global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt
detailed_route -output_drc $results/eco_drc.rpt -verbose 1

global_connect
write_db $results/eco.odb

# reports
# Extraction drops the router's patches, so it follows the database.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/eco.spef
read_parasitics $results/eco.spef
puts "after the eco"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $results/eco_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded >> $results/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $results/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/eco_drv.rpt
