# Prints the setup and hold slack of every port of the strip, timed from its routed layout or
# from its timing model, for check_liberty.py.
proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "port slacks: set $name"
  }
  return $::env($name)
}
proc input_file {name} {
  set file [input $name]
  if {![file isfile $file] || [file size $file] == 0} {
    error "port slacks: $name $file is missing or empty"
  }
  return $file
}

set side [input SIDE]
set sdc [input_file PORT_SDC]
if {$side eq "routed"} {
  source flow/top/settings.tcl
  set corner [input CORNER]
  set process [dict get [dict merge $corner_process {typical TT}] $corner]
  foreach lib [concat [corner_libs $process] [list [input_file LANE_LIB]]] {
    read_liberty $lib
  }
  read_db [input_file TOP_DB]
  source $rc_script
  read_spef [input_file TOP_SPEF]
} elseif {$side eq "model"} {
  read_liberty [input_file MODEL_LIB]
  read_verilog [input_file MODEL_TOP]
  link_design ulc_model
} else {
  error "port slacks: SIDE is $side, not routed or model"
}

# Port delays count from the clock ports themselves on both sides, since the model has no
# register to count from.
set ::clock_tree_built 0
read_sdc $sdc
set_propagated_clock [all_clocks]

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} {
    continue
  }
  set values {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    lappend values [get_property $port $property]
  }
  puts "port $name $direction [join $values { }]"
  incr count
}
puts "ports $count"
