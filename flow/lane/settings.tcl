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
set extract_lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
source flow/parasitics.tcl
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
# Stacked SRAMs stand ten M4 tracks apart, because the lowest pin of the upper one is 0.048 um above its edge
# and its wire would otherwise lie against the M4 obstruction of the one below.
set macro_gap 0.48
set macro_halo {2.16 1.08}
# The top's tap cell, since with the LVT tap (the same layout plus the LVT layer) the strip's
# sign-off counted about 1,097 of each lane's wells as reaching no tap.
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set utilization_target 54
set utilization_ceiling 60
set south_ports {ru_valid ru_ready ru_data ru_tag}
set north_pin_span [list [expr {$die_width - 50.0}] $die_width]
set north_pin_pitch 0.192
set south_pin_span [list [expr {3 * $channel_width + 4 * $macro_width}] [expr {3 * $channel_width + 6 * $macro_width}]]
set south_pin_pitch 0.768
set pin_layer M5
set pin_track {offset 0.012 pitch 0.048}
# Pin centre to strap edge. The spacing rule asks for 0.084 um, but at 0.108 um the grid still
# leaves the strap without a via to the top rail.
set pin_strap_clearance 0.168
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

# corners
# Repair runs at the slow and the fast corner together, and the timing views take one corner a session.
set corner_process {slow SS typical TT fast FF}

proc corner_libs {process} {
  upvar #0 lib_dir lib_dir
  set libs {}
  foreach vt {L R SL} {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
    foreach group {INVBUF AO OA SIMPLE} {
      lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_2*.lib.gz]] 0]
    }
  }
  return $libs
}

proc read_kit_corners {corners} {
  foreach name {tech_lef cell_lefs macro_lefs macro_libs corner_process} { upvar #0 $name $name }
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [corner_libs [dict get $corner_process $corner]] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Writes a copy of the constraints without the lines that match one of the patterns.
proc derived_sdc {name patterns} {
  upvar #0 sdc sdc build build
  set in [open $sdc]
  set lines [split [read $in] \n]
  close $in
  set kept {}
  foreach line $lines {
    set match 0
    foreach pattern $patterns {
      if {[regexp $pattern $line]} { set match 1 }
    }
    if {!$match} { lappend kept $line }
  }
  if {[llength $kept] == [llength $lines]} {
    error "$sdc has no line that matches $patterns"
  }
  set file $build/$name.sdc
  set out [open $file w]
  puts -nonewline $out [join $kept \n]
  close $out
  return $file
}

# The layout stages leave scan enable free, so that hold on the shift paths is repaired too.
set flow_sdc_drop {{^set_case_analysis .*scan_en}}

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20
set sram_clock_buffer BUFx12f_ASAP7_75t_L
# just outside the SRAM halo
set sram_clock_offset 3.0
set setup_margin 10
set hold_margin 15

# routing
set layer_adjustments {M2 0.3 M3 0.15 M4 0.05 M5 0.1 M6 0}
set route_threads 8

# finish
set fill_cells [concat {*}[lmap vt {L R SL} { list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }]]
set cell_gds [lmap vt {L R SL} { string cat $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set kit_lyt $platform/KLayout/asap7.lyt
# the kit ships no layout of the SRAMs, so they stay empty cells in the GDS
set empty_cells {^fakeram_}
