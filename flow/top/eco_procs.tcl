source [file join [file dirname [info script]] settings.tcl]

# an eco session on a routed database, its parasitics read at both corners
# The strip is timed by the committed constraints, read after the parasitics as sign-off reads
# them, since the port budgets count from the register nearest the mean arrival. Read before,
# they chose another register, and the port paths read 25 ps better than in the finish.
proc eco_session {database spef} {
  global results dont_use signal_layers clock_layers route_threads rc_script sdc_file
  read_db $results/$database
  read_corners
  set ::clock_tree_built 1
  source $rc_script
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_thread_count $route_threads
  read_parasitics $results/$spef
  read_sdc $sdc_file
  read_parasitics $results/$spef
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  global_route -start_incremental
  set ::before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::before [$inst getName] [$inst getLocation]
  }
}

proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set_propagated_clock [all_clocks]
}

# the nets around each change, whose wires are redone
set touched {}
proc note_nets {name} {
  global touched
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}

# legalize, reroute every net whose pins moved or are new since the session began, write the database and extract
proc eco_finish {stage} {
  global touched results sdc_file
  set block [ord::get_db_block]
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name] || [dict get $::before $name] ne [$inst getLocation]} {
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
  puts "$stage: wires of $cleared nets cleared"
  global_route -end_incremental -congestion_report_file $results/${stage}_congestion.rpt
  detailed_route -output_drc $results/${stage}_drc.rpt -verbose 1
  global_connect
  write_db $results/$stage.odb
  write_def $results/$stage.def

  extract_routed $results/$stage.def $results/$stage.spef
  read_parasitics $results/$stage.spef
  read_sdc $sdc_file
  read_parasitics $results/$stage.spef
  puts "after $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 20 -format end > $results/${stage}_setup.rpt
  report_checks -path_delay max -fields {slew cap fanout} -format full_clock_expanded >> $results/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -format end > $results/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/${stage}_drv.rpt
}
