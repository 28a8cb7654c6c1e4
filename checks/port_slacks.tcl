# Prints the setup and hold slack of every port of the strip (LEVEL ulc) or the lane (ulc_lane),
# timed from its routed layout or from its timing model, for check_liberty.py.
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
set level [input LEVEL]
set port_sdc [input_file PORT_SDC]
if {$level ni {ulc ulc_lane}} {
  error "port slacks: LEVEL is $level, not ulc or ulc_lane"
}
if {$side eq "routed"} {
  set corner [input CORNER]
  if {$level eq "ulc"} {
    source flow/top/settings.tcl
    set process [dict get [dict merge $corner_process {typical TT}] $corner]
    set libs [concat [corner_libs $process] [list [input_file LANE_LIB]]]
  } else {
    source flow/lane/settings.tcl
    set libs [concat [corner_libs [dict get $corner_process $corner]] $macro_libs]
  }
  foreach lib $libs {
    read_liberty $lib
  }
  read_db [input_file ROUTED_DB]
  source $rc_script
  read_spef [input_file ROUTED_SPEF]
} elseif {$side eq "model"} {
  read_liberty [input_file MODEL_LIB]
  read_verilog [input_file MODEL_TOP]
  link_design ${level}_model
} else {
  error "port slacks: SIDE is $side, not routed or model"
}

# Port delays count from the clock ports themselves on both sides, since the model has no
# register to count from.
set ::clock_tree_built 0
read_sdc $port_sdc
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
