set design ulc_lane
set build build/ulc_lane
set_thread_count 4

# kit
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [lmap name {fakeram_256x128 fakeram_256x64} { string cat $platform/lef/$name.lef }]
set slow_libs {}
foreach vt {L R SL} {
  lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  foreach group {INVBUF AO OA SIMPLE} {
    lappend slow_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz]] 0]
  }
}
set macro_libs [lmap name {fakeram_256x128 fakeram_256x64} { string cat $lib_dir/$name.lib }]
set rc_script $platform/setRC.tcl
set tracks_script $platform/openRoad/make_tracks.tcl
set site asap7sc7p5t
# flops stay LVT and keep a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DHL* DLL* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL}

# constraints
set sdc constraints/ulc_lane.sdc

# floorplan
set channel_width 24.138
set macro_width 16.72
set die_width [expr {4 * $channel_width + 6 * $macro_width}]
set die_height 267.3
set column_top 267.12
set macro_halo {2.16 1.08}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set utilization_target 54
set utilization_ceiling 60
set south_ports {ru_valid ru_ready ru_data ru_tag}
set north_pin_span [list [expr {$die_width - 44.0}] $die_width]
set north_pin_pitch 0.192
set south_pin_span [list [expr {3 * $channel_width + 4 * $macro_width}] [expr {3 * $channel_width + 6 * $macro_width}]]
set south_pin_pitch 0.768
set pin_layer M5
set signal_layers M2-M6
set clock_layers M4-M6

# power
set rail {width 0.018 pitch 0.54}
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}

# scan
set scan_chains 8
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
# the lane has no reset synchronizer, whose flops would be listed here
set scan_excluded {}
set sync_first_stage {*.meta*}

# placement
set place_density 0.60

proc read_kit {} {
  foreach name {tech_lef cell_lefs macro_lefs slow_libs macro_libs} { upvar #0 $name $name }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
}

# Warnings from read_sdc are fatal because a pattern that matches nothing is only a warning.
proc read_constraints {file} {
  with_output_to_variable log { read_sdc $file }
  puts -nonewline $log
  if {[regexp -line {^(Warning|\[WARNING).*$} $log line]} {
    error "$file: $line"
  }
}

proc check_constraints {} {
  with_output_to_variable log { check_setup -verbose }
  puts -nonewline $log
  if {[string trim $log] ne ""} {
    error "check_setup found unconstrained or unclocked paths"
  }
}
