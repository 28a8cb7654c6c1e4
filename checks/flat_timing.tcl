source flow/lane/settings.tcl

# inputs
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: set $name"
  }
  return $::env($name)
}
proc check_file {name file} {
  if {![file isfile $file] || ![file readable $file]} {
    error "flat timing: $name $file is missing or unreadable"
  }
  if {[file size $file] == 0} {
    error "flat timing: $name $file is empty"
  }
  return $file
}
proc input_file {name} {
  return [check_file $name [input $name]]
}

set corner [input CORNER]
if {$corner ni {slow fast}} {
  error "flat timing: CORNER is $corner, not slow or fast"
}
set mode [input MODE]
set mode_sdc [dict create func constraints/ulc.sdc shift constraints/ulc_shift.sdc]
if {![dict exists $mode_sdc $mode]} {
  error "flat timing: MODE is $mode, not func or shift"
}
set sdc_variable [string toupper $mode]_SDC
set sdc [expr {[info exists ::env($sdc_variable)] ? [input_file $sdc_variable] : [dict get $mode_sdc $mode]}]
set lanes [expr {[info exists ::env(LANE_LIB)] ? "views" : "netlists"}]
set top_netlist [input_file TOP_NETLIST]
set top_spef [input_file TOP_SPEF]
set lane_count 8

# LANE_SPEF names one file for every lane, or one file for each of u_lane0 to u_lane7.
if {$lanes eq "views"} {
  set lane_lib [input_file LANE_LIB]
} else {
  set lane_netlist [input_file LANE_NETLIST]
  set lane_spefs [input LANE_SPEF]
  if {[llength $lane_spefs] == 1} {
    set lane_spefs [lrepeat $lane_count $lane_spefs]
  }
  if {[llength $lane_spefs] != $lane_count} {
    error "flat timing: LANE_SPEF names [llength $lane_spefs] files, not 1 or $lane_count"
  }
  for {set k 0} {$k < $lane_count} {incr k} {
    check_file "LANE_SPEF of u_lane$k" [lindex $lane_spefs $k]
  }
}
set propagated [expr {[input CLOCKS] eq "propagated"}]

# libraries of one corner
foreach lib [concat [corner_libs [dict get $corner_process $corner]] $macro_libs] {
  read_liberty $lib
}
if {$lanes eq "views"} {
  read_liberty $lane_lib
} else {
  read_verilog $lane_netlist
}
read_verilog $top_netlist
link_design ulc

# Runs a command with its report kept, which is otherwise lost when the command fails.
proc run_logged {command} {
  with_output_to_variable log { set failed [catch { uplevel #0 $command } message] }
  puts -nonewline $log
  if {$failed} {
    error "flat timing: [expr {[regexp -line {^\[ERROR.*$} $log line] ? $line : $message}]"
  }
  return $log
}

# parasitics
# The reader only warns of a pin or node that the netlist lacks, which means that the file was
# written from another layout, so these warnings stop the session.
proc read_parasitics {args} {
  set log [run_logged [list read_spef {*}$args]]
  if {[regexp -line {^.*STA-16(47|54).*$} $log line]} {
    error "flat timing: parasitics of another layout: $line"
  }
}

# The timer joins each lane's port nets to the top's nets at the lane pins. The top's file is read
# again after the constraints, because a port load set later is timed wrongly until then.
read_parasitics $top_spef
if {$lanes eq "netlists"} {
  for {set k 0} {$k < $lane_count} {incr k} {
    read_parasitics -path u_lane$k [lindex $lane_spefs $k]
  }
}

# constraints
# An exception whose -from or -to names a lane pin is dropped with STA-3440 in the flat design,
# where that pin is hierarchical, but kept against a view. The two runs would then time different
# paths, so the session stops. Such an exception must use -through, which both runs honour.
set ::clock_tree_built $propagated
set sdc_log [run_logged [list read_sdc $sdc]]
if {[regexp -line {^.*STA-3440.*$} $sdc_log line]} {
  error "flat timing: $sdc drops an exception point: $line"
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}
read_parasitics $top_spef

# every driver with a load has parasitics
# Tie cells are left out, since their outputs carry no timing and the placement estimates skip them.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare [dict create]
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {![string match " *" $line] || $name eq ""} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  } elseif {[string match TIE* [get_property [get_property $pin instance] ref_name]]} {
    continue
  }
  if {$pin eq ""} {
    error "flat timing: unannotated driver $name is neither pin nor port"
  }
  set net [get_nets -of_objects $pin]
  if {$net eq "NULL" || [llength [get_pins -of_objects $net]] < 2} continue
  set level [expr {[regexp {^(u_lane\d+)/.*/} $name -> lane] ? $lane : "top"}]
  dict lappend bare $level $name
}
dict for {level names} $bare {
  puts "no parasitics in $level: [llength $names] loaded drivers, first [lindex $names 0]"
}
if {[dict size $bare]} {
  error "flat timing: loaded drivers without parasitics in [dict keys $bare]"
}

# results
proc figure {command} {
  set value [eval $command]
  if {![string is double -strict $value]} {
    error "flat timing: $command gave '$value'"
  }
  return [format %.1f $value]
}
proc worst_end {label args} {
  set ends [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
  if {![llength $ends]} {
    error "flat timing: no $label path"
  }
  return [lindex $ends 0]
}
proc print_end {label end} {
  set slack [format %.1f [get_property $end slack]]
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  puts "worst $label slack=$slack from=$from to=$to"
  return $slack
}
set figures [dict create]
# the reference of every clk port budget: the mean arrival, and the register pin nearest it that
# the constraints name as the budgets' reference, with its late and early arrival (the input and
# output delays count from these, so a difference between the runs moves the port paths' slack)
dict set figures clk_mean [figure {mean_clock_arrival clk}]
if {![info exists ::main] || [lindex $::main 0] ne "-clock"} {
  error "flat timing: $sdc sets no clk budget reference (main)"
}
if {[lindex $::main 2] eq "-reference_pin"} {
  set reference [lindex $::main 3]
  puts "reference pin=[get_full_name $reference]"
  dict set figures clk_ref_late [figure [list get_property $reference arrival_max_rise]]
  dict set figures clk_ref_early [figure [list get_property $reference arrival_min_rise]]
} elseif {$propagated} {
  error "flat timing: $sdc sets no reference pin for the clk budgets with propagated clocks"
} else {
  # ideal clocks: the budgets count from the clock's own edge
  puts "reference pin=none"
  dict set figures clk_ref_late 0.0
  dict set figures clk_ref_early 0.0
}
dict set figures setup_wns [figure {worst_slack -max}]
dict set figures setup_tns [figure {total_negative_slack -max}]
dict set figures hold_wns [figure {worst_slack -min}]
dict set figures hold_tns [figure {total_negative_slack -min}]
print_end setup [worst_end setup -path_delay max]
print_end hold [worst_end hold -path_delay min]

# Paths through the lane pins are timed in both runs, so they compare like with like.
set lane_pins {}
foreach pin [get_pins u_lane*/*] {
  if {[get_property $pin name] ne "clk"} {
    lappend lane_pins $pin
  }
}
dict set figures boundary_setup [print_end boundary_setup [worst_end boundary_setup -path_delay max -through $lane_pins]]
dict set figures boundary_hold [print_end boundary_hold [worst_end boundary_hold -path_delay min -through $lane_pins]]

# paths from a lane's registers and SRAMs to its own, which only the flat run sees
if {$lanes eq "netlists"} {
  set starts [dict create]
  set ends [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[regexp {^(u_lane\d+)/} [get_full_name $pin] -> lane]} {
      dict lappend starts $lane $pin
    }
  }
  foreach pin [all_registers -data_pins] {
    if {[regexp {^(u_lane\d+)/} [get_full_name $pin] -> lane]} {
      dict lappend ends $lane $pin
    }
  }
  if {[dict size $starts] != $lane_count} {
    error "flat timing: registers found in [dict size $starts] lanes, not $lane_count"
  }
  foreach side {setup hold} delay {max min} {
    set worst ""
    dict for {lane pins} $starts {
      set end [worst_end "$side $lane" -path_delay $delay -from $pins -to [dict get $ends $lane]]
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    dict set figures lane_$side [print_end lane_$side $worst]
  }
}

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap} -digits 2
report_checks -path_delay min -fields {slew cap} -digits 2
report_checks -path_delay max -through $lane_pins -fields {slew cap} -digits 2
report_checks -path_delay min -through $lane_pins -fields {slew cap} -digits 2
puts "result lanes=$lanes mode=$mode corner=$corner [join [lmap {name value} $figures { string cat $name = $value }]]"
