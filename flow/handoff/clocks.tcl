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
close $report
puts [exec cat $work/clocks_$corner.txt]
