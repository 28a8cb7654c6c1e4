source [file join [file dirname [info script]] .. top settings.tcl]

set handoff [setting HANDOFF build/handoff]
set work $handoff/work
file mkdir $work

# The layout is closed at the slow and the fast corner, and the views add the typical one.
set view_process [dict merge $corner_process {typical TT}]
set mode_sdc [dict create func $sdc_file shift [setting TOP_SHIFT_SDC constraints/ulc_shift.sdc]]

proc filtered_sdc {source name patterns} {
  global work
  set in [open $source]
  set kept [split [read $in] \n]
  close $in
  foreach pattern $patterns {
    set rest [lsearch -all -inline -not -regexp $kept $pattern]
    if {[llength $rest] == [llength $kept]} {
      error "$source has no line that matches $pattern"
    }
    set kept $rest
  }
  set file $work/$name.sdc
  set out [open $file w]
  puts $out [join $kept \n]
  close $out
  return $file
}
