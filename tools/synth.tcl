set level [lindex $argv 0]
set config [lindex $argv 1]
if {$config eq ""} {
  set config [expr {$level eq "ulc" ? "design.json" : "designs/$level.json"}]
}
set out [expr {[llength $argv] > 2 ? [lindex $argv 2] : "build/$level"}]
file mkdir $out

# file list of the level
# Nested objects are cut out first, so that only the top level's keys can match.
set handle [open $config]
set text [read $handle]
close $handle
set body [string range $text [string first "\{" $text]+1 [string last "\}" $text]-1]
while {[regsub -all {\{[^{}]*\}} $body null body]} {}
proc json_list {body key} {
  set pattern [format {"%s"\s*:\s*\[([^\]]*)\]} $key]
  if {![regexp $pattern $body -> items]} { return {} }
  lmap item [regexp -all -inline {"[^"]*"} $items] { string trim $item {"} }
}
set files [json_list $body files]
set includes [json_list $body inc]
if {![llength $files]} { error "$config lists no files" }

# libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set_thread_count 4
foreach vt {L R SL} {
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach group {INVBUF AO OA SIMPLE} {
  foreach vt {L R SL} {
    read_liberty [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib.gz] 0]
  }
}

# the lane is a hardened block at the top
set lane_view build/ulc_lane/views/ulc_lane_slow.lib
if {$level eq "ulc"} {
  if {[file exists $lane_view]} {
    read_liberty $lane_view
  }
  read_rtl -blackbox ulc_lane
}

# macros last, since the first library sets the units
read_liberty $nldm/fakeram_256x128.lib
read_liberty $nldm/fakeram_256x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeram_256x128.lef
read_lef -library $platform/lef/fakeram_256x64.lef

# cells
# Flops stay LVT. DFFHQx4 and DFFLQx4 have no scan twin, and scan flops are swapped in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DFFHQx4* DFFLQx4* SDF* DHL* DLL*}

# registers must stay traceable for the rtl check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs [expr {$level eq "ulc" ? {rst_n presetn} : {rst_n}}]

foreach dir $includes {
  read_rtl -include $dir
}
read_rtl -top $level {*}$files
# the reset synchronisers' test mux stays apart from the logic that reads the reset
if {$level eq "ulc"} {
  set_dont_touch {u_rst_sync u_prst_sync}
}
read_sdc -read_dir /opt/signoff constraints/$level.sdc

synthesize -stages $out/stages
report_results
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 5 > $out/synth_timing.txt
write_netlist $out/synth.v
