source flow/lane/settings.tcl

read_kit_corners {slow fast}
read_db $build/place.odb
set flow_sdc [derived_sdc flow $flow_sdc_drop]
read_constraints $flow_sdc
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform takes clock wires at about 51 ohm/um, while the clock is routed on M4 to M6.
set_wire_rc -clock -layer $clock_wire_layer

# port buffers
buffer_ports -inputs -outputs

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a branch of their own, clocked well apart from the
# registers, so their clock pins are taken off here and hung on the register tree after it.
# Each SRAM joins only registers of its own clock net, so that none ends up behind a clock gate.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm [$iterm getNet]
  $iterm disconnect
}
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  dict lappend registers [[$inst findITerm CLK] getNet] $inst
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own beside its clock pin, driven from the net above the leaf
# that clocks the nearest register of its clock. A leaf net stretched to the pin ran 100 ps late.
set sram_buffer [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach {iterm source} $sram_clocks {
  if {![dict exists $registers $source]} {
    error "[[$iterm getInst] getName]: no register shares its clock net [$source getName]"
  }
  set pin [$iterm getBBox]
  set nearest [lindex [lsort -integer -index 0 [lmap inst [dict get $registers $source] {
    set box [[$inst findITerm CLK] getBBox]
    list [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}] $inst
  }]] 0 1]
  foreach leaf_pin [[[$nearest findITerm CLK] getNet] getITerms] {
    if {[$leaf_pin isOutputSignal]} { set leaf [$leaf_pin getInst] }
  }
  set parent [[$leaf findITerm A] getNet]

  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # the clock pin sits on the SRAM's west edge unless the SRAM is mirrored
  set side [expr {[[$iterm getInst] getOrient] eq "MY" ? 1 : -1}]
  set x [expr {[$pin xCenter] + $side * [ord::microns_to_dbu $sram_clock_offset]}]
  $buffer setLocation $x [$pin yCenter]
  $buffer setPlacementStatus PLACED
  puts "[[$iterm getInst] getName] clock from [$parent getName] by [$buffer getName]"
  incr index
}

# constraints against the built tree
set ::clock_tree_built 1
read_constraints $flow_sdc

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# slew of the hold buffers
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# reports
estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $build/cts_setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $build/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $build/cts_hold.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $build/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_drv.rpt
report_cell_usage > $build/cts_cells.rpt

write_db $build/cts.odb
