# Reads a written constraints file into a fresh session on the strip's netlist, without the
# helpers that the project's constraints source, and fails on every warning or error it gives,
# on a helper or source command left in it, and on a port delay that is not a number.
proc input {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
proc input_file {name default} {
  set file [input $name $default]
  if {![file isfile $file] || [file size $file] == 0} {
    error "check_sdc: $name $file is missing or empty"
  }
  return $file
}

# The strip's settings come first, since they set netlist and lane_lib too (to the synthesized
# strip's), and would otherwise replace the files that this check is given.
source flow/top/settings.tcl
set sdc [input_file CHECK_SDC build/handoff/ulc_func.sdc]
set netlist [input_file STRIP_NETLIST build/handoff/ulc.v]
set lane_lib [input_file LANE_LIB build/handoff/ulc_lane_slow.lib]

# the text
set in [open $sdc]
set text [read $in]
close $in
set problems {}
foreach helper {source at_mean_arrival mean_clock_arrival clock_arrival} {
  if {[regexp -line "^\[^#\]*\\m$helper\\M.*$" $text line]} {
    lappend problems "helper left in: [string range $line 0 120]"
  }
}
set delays {}
foreach line [split [string map [list \\\n " "] $text] \n] {
  if {![regexp {^set_(input|output)_delay\s+(\S+)\s.*\[get_ports (?:\{([^\}]+)\}|(\S+))\]\s*$} $line -> kind value braced bare]} {
    continue
  }
  set port [expr {$braced ne "" ? $braced : $bare}]
  if {![string is double -strict $value]} {
    lappend problems "delay of $port is no number: $value"
  }
  foreach bound {min max} {
    if {[regexp -- "-$bound\\M" $line]} {
      dict lappend delays $port $kind$bound
    }
  }
}
if {![dict size $delays]} {
  lappend problems "no port delay"
}

# the session
foreach lib [concat [corner_libs SS] [list $lane_lib]] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design_top
# The reader's own report is caught this way, since a capture by variable can lose an error.
sta::redirect_string_begin
set failed [catch { read_sdc $sdc } message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
  lappend problems "read_sdc stopped: $message"
}
foreach line [split $log \n] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend problems $line
  }
}

# both bounds of every port delay
set ports 0
dict for {port kinds} $delays {
  foreach kind [lsort -unique [lmap entry $kinds { string range $entry 0 end-3 }]] {
    if {"${kind}min" ni $kinds || "${kind}max" ni $kinds} {
      lappend problems "the $kind delay of $port lacks a bound"
    }
  }
  if {[get_ports -quiet $port] eq ""} {
    lappend problems "$port is no port of the netlist"
  }
  incr ports
}

if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  error "FAIL sdc [file tail $sdc]: [llength $problems] problems"
}
puts "PASS sdc [file tail $sdc]: read without warnings, delays of $ports ports, each a number with both bounds"
