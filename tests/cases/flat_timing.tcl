source flow/lane/settings.tcl

# inputs
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: set $name"
  }
  return $::env($name)
}
proc input_file {name} {
  set file [input $name]
  if {![file exists $file]} {
    error "flat timing: $name $file is missing"
  }
  return $file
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
set lanes [expr {[info exists ::env(LANE_LIB)] ? "views" : "netlists"}]
set top_netlist [input_file TOP_NETLIST]
set top_spef [input_file TOP_SPEF]
if {$lanes eq "views"} {
  set lane_lib [input_file LANE_LIB]
} else {
  set lane_netlist [input_file LANE_NETLIST]
  set lane_spef [input_file LANE_SPEF]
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

# parasitics
# Each lane reads the lane's own file under its instance path. The top's file is read again after the
# constraints, because a port load set later is timed wrongly until then.
read_spef $top_spef
if {$lanes eq "netlists"} {
  for {set k 0} {$k < 8} {incr k} {
    read_spef -path u_lane$k $lane_spef
  }
}
set ::clock_tree_built $propagated
read_sdc [dict get $mode_sdc $mode]
if {$propagated} {
  set_propagated_clock [all_clocks]
}
read_spef $top_spef

# results
proc figure {command} {
  set value [eval $command]
  if {![string is double -strict $value]} {
    error "flat timing: $command gave '$value'"
  }
  return [format %.1f $value]
}
set setup_wns [figure {worst_slack -max}]
set setup_tns [figure {total_negative_slack -max}]
set hold_wns [figure {worst_slack -min}]
set hold_tns [figure {total_negative_slack -min}]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max
report_checks -path_delay min
puts "result lanes=$lanes mode=$mode corner=$corner setup_wns=$setup_wns setup_tns=$setup_tns hold_wns=$hold_wns hold_tns=$hold_tns"
