proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# inputs and results
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set netlist [setting TOP_NETLIST build/ulc/synth.v]
set sdc_file [setting TOP_SDC constraints/ulc.sdc]
set lane_lef [setting LANE_LEF build/ulc_lane/views/ulc_lane.lef]
set lane_lib [setting LANE_LIB build/ulc_lane/views/ulc_lane_slow.lib]
set results [setting TOP_RESULTS build/ulc]
set design_top ulc
set lane_cell ulc_lane

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $platform_dir $vt }]
set slow_libs {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach vt {R L SL} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*]
  }
}
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set site asap7sc7p5t
set threads [setting THREADS 4]

# floorplan
set lane_count 8
set mirrored_lanes [setting MIRRORED_LANES {4 5 6 7}]
set lane_bottom 5.4
set spine_height 45.0
set channel_width 10.8
set end_margin 5.4
set die_aspect 5.0
set height_step 0.54
set core_margin {0.54 0.27}
set lane_halo {0.54 0.54}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 1.0
set south_port_pattern {ru_*}
set west_port_patterns {alloc_* strobe_* apb_* pclk presetn rst_n scan_* test_mode}
set east_port_patterns {du_*}
set clock_port clk

# scan
set scan_swaps {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set scan_chains 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set lockup_cell DLLx1_ASAP7_75t_R
set sync_first_stage {*meta*}

# power grid, each strap pair as width, spacing, pitch and offset (Floorplan, Power grid)
# M7 crosses every lane pin within 2.7 um of any point on it, since the drop analysis takes
# each lane's current at the ends and middles of its pins. Its offset keeps every M7 strap
# beside a lane at least 0.148 um clear of the lane's edge: one 0.046 um away got a via whose
# M6 broke the spacing to lane 7's pins.
set power_net VDD
set ground_net VSS
set rail_width 0.018
set straps {
  M5 {0.12 0.072 5.4 0.3}
  M6 {0.288 0.096 5.4 0.513}
  M7 {0.544 0.806 2.7 2.472}
  M8 {1.7 1.0 5.4 2.0}
  M9 {2.0 4.25 12.5 3.125}
}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# placement
set region_cells {
  hub {
    {u_select.* clk} {u_sched.* clk} {u_combine.* clk} {u_compress.* clk} {u_timing.* clk}
    {u_spine.* clk} {u_apb.* clk}
  }
  west {{u_apb.* pclk} {u_alloc.port_* clk} {u_alloc.alloc_ready* clk}}
  east {{u_egress.port_* clk} {u_egress.skid_* clk}}
}
set region_density 0.45
set region_min_width 10.8
set place_density 0.55
set place_seed 7
set clock_ports {clk pclk}
set port_buffer_cell BUFx4_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* DHL* DLL* ICGx*DC*}

# corners
# Repair after the tree runs at the slow and the fast corner together, with the lane's own view of each.
set corner_process {slow SS fast FF}
set lane_views [setting LANE_VIEWS build/ulc_lane/views]

proc corner_libs {process} {
  global platform_dir
  set libs {}
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {R L SL} {
      lappend libs [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_2*.lib*]] 0]
    }
  }
  return $libs
}

proc read_corners {} {
  global corner_process lane_views lane_cell
  define_corners {*}[dict keys $corner_process]
  dict for {corner process} $corner_process {
    set view $lane_views/${lane_cell}_$corner.lib
    if {![file exists $view]} {
      error "no $corner timing view $view"
    }
    foreach lib [concat [corner_libs $process] [list $view]] {
      read_liberty -corner $corner $lib
    }
  }
}

set reset_ports {rst_n clk presetn pclk}

# The layout stages leave scan enable free, so that hold on the shift paths is repaired and its
# net gets a buffer tree. Its own paths are false here, since at 1 ns they would ask for a tree
# across the strip in 450 ps that shift mode never needs.
proc flow_constraints {} {
  global sdc_file results scan_enable_port reset_ports
  set in [open $sdc_file]
  set lines [split [read $in] \n]
  close $in
  set kept [lsearch -all -inline -not -regexp $lines "^set_case_analysis .*$scan_enable_port"]
  if {[llength $kept] == [llength $lines]} {
    error "$sdc_file holds no case analysis of $scan_enable_port"
  }
  lappend kept "set_false_path -from \[get_ports $scan_enable_port\]"

  # Shift mode checks the removal of the resets, which the functional mode leaves out, so the
  # flow gives them shift mode's least input delay and hold repair pads their paths.
  foreach {port clock} $reset_ports {
    set rest [lsearch -all -inline -not -exact $kept "set_false_path -hold -from \[get_ports $port\]"]
    if {[llength $rest] == [llength $kept]} {
      error "$sdc_file holds no hold exception of $port"
    }
    set kept $rest
    lappend kept "set_input_delay {*}\[at_mean_arrival $clock\] -min 0 \[get_ports $port\]"
  }
  set file $results/flow.sdc
  set out [open $file w]
  puts $out [join $kept \n]
  close $out
  return $file
}

# parasitics
set extract_lefs [concat [list $tech_lef] $cell_lefs [list $lane_lef]]
source flow/parasitics.tcl

# Repair gives new buffers the region of their driver, and legalization would pull them back into it.
proc release_buffers {} {
  foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
      if {[$inst findITerm CLK] eq "NULL"} {
        $group removeInst $inst
      }
    }
  }
}

# placement again before the tree
set spine_density 0.40

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 20
set setup_margin 10
set hold_margin 15

# routing
# M2 and M3 carry the cells' pins in the hub, so they keep more room for access.
set layer_adjustments {M2 0.3 M3 0.25 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
set route_threads [setting ROUTE_THREADS 8]
# a run can stop after global route, or start from its database
set route_start [setting TOP_ROUTE_START global]
set route_stop [setting TOP_ROUTE_STOP detailed]

# finish
set fill_cells [lmap vt {R L SL} { format FILLER*_ASAP7_75t_%s $vt }]
set cell_gds [lmap vt {R L SL} { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir $vt }]
set kit_lyt $platform_dir/KLayout/asap7.lyt
set lane_gds [setting LANE_GDS build/ulc_lane/final.gds]
# the kit has no layout of the lane's SRAMs, so they stay empty cells in the GDS
set empty_cells {^fakeram_}
