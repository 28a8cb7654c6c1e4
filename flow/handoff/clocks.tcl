source [file join [file dirname [info script]] settings.tcl]

set corner [setting VIEW_CORNER ""]
if {![dict exists $view_process $corner]} {
  error "set VIEW_CORNER to one of [dict keys $view_process]"
}
define_corners $corner
foreach lib [concat [corner_libs [dict get $view_process $corner]] [list $lane_views/${lane_cell}_$corner.lib]] {
  read_liberty -corner $corner $lib
}
read_db $results/final.odb
set ::clock_tree_built 1
source $rc_script
read_spef $results/final.spef
read_sdc $sdc_file
read_spef $results/final.spef

# clock entry
set block [ord::get_db_block]
set report [open $work/clocks_$corner.txt w]
foreach name $clock_ports {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  puts $report [format "entry %s x %.3f y %.3f" $name \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# port registers
# The registers at the end of every path from an input port and at the start of every path to an
# output port. Paths into a lane end on its pins, whose clock is the lane's clock pin.
proc clock_pin {pins} {
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}
set sinks {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} {
    continue
  }
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 10000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 10000 -endpoint_path_count 1]
  }
  foreach end $ends {
    set pins [[$end path] pins]
    if {$direction eq "input"} {
      set inst [[lindex $pins 0] instance]
      set clock [clock_pin [get_pins -of_objects $inst]]
      if {[string match "${lane_cell}*" [get_property [get_property $inst liberty_cell] name]]} {
        set clock [get_pins [get_full_name $inst]/$clock_port]
        set kind lane
      } else {
        set kind register
      }
    } else {
      set clock [clock_pin $pins]
      set kind register
    }
    if {$clock eq ""} {
      continue
    }
    dict set sinks [get_full_name $clock] [list $kind [get_full_name [lindex [get_property $clock clocks] 0]]]
  }
}

# Each latency is taken midway between the early and the late arrival of the rising edge, as the
# port budgets count it.
set groups {}
dict for {pin info} $sinks {
  lassign $info kind clock
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late [get_property [get_pins $pin] arrival_max_rise]
  dict lappend groups "$kind $clock" [expr {($early + $late) / 2.0}]
}
dict for {group values} $groups {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%s count %d min %.1f mean %.1f max %.1f skew %.1f" $group [llength $values] \
    [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

# the registers from which the port budgets count, as the written constraints name them and as
# the helper picks them at this corner alone
proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
set in [open $handoff/${design_top}_func.sdc]
set written [read $in]
close $in
foreach {-> clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\w+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
  dict set references $clock $pin
}
dict for {clock pin} $references {
  puts $report [format "written %s %s latency %.1f" $clock $pin [latency [get_pins $pin]]]
}
foreach name $clock_ports {
  set pin [dict get [at_mean_arrival $name] -reference_pin]
  puts $report [format "alone %s %s latency %.1f" $name [get_full_name $pin] [latency $pin]]
}

# spine flights
# In, from the clock pin of the hub's register to the lane's north pin, so clock to output and
# wire. Out, from the lane's north pin to the D pin of the hub's register. Scan and reset pins
# are left out, since their paths are cut or bounded in this mode.
proc worst_arrival {pin} {
  expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}
set skipped {clk ru_* scan_* rst_n test_mode}
for {set k 0} {$k < $lane_count} {incr k} {
  set inputs {}
  set outputs {}
  foreach pin [get_pins u_lane$k/*] {
    set name [get_property [get_property $pin liberty_port] name]
    if {[lsearch -glob $skipped [lindex [split $name {[}] 0]] < 0} {
      lappend [expr {[get_property $pin direction] eq "input" ? "inputs" : "outputs"}] $pin
    }
  }
  set in 0.0
  set in_slack 1e9
  foreach end [find_timing_paths -to $inputs -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
      set launch [lindex [lsearch -all -inline -not [lmap pin [[$end path] pins] {
      expr {[get_property $pin is_register_clock] ? $pin : ""}
    }] {}] 0]
    if {$launch ne ""} {
      set in [expr {max($in, [get_property $end arrival] - [get_property $launch arrival_max_rise])}]
      set in_slack [expr {min($in_slack, [get_property $end slack])}]
    }
  }
  set out 0.0
  set out_slack 1e9
  foreach end [find_timing_paths -through $outputs -path_delay max -group_path_count 10000 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      if {$pin in $outputs} {
        set out [expr {max($out, [get_property $end arrival] - [worst_arrival $pin])}]
        set out_slack [expr {min($out_slack, [get_property $end slack])}]
      }
    }
  }
  puts $report [format "flight u_lane%d in %.1f slack %.1f out %.1f slack %.1f" $k $in $in_slack $out $out_slack]
}
close $report
puts [exec cat $work/clocks_$corner.txt]
