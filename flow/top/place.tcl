source [file join [file dirname [info script]] settings.tcl]

read_db $results/pdn.odb
foreach lib $slow_libs {
  read_liberty $lib
}
if {[file exists $lane_lib]} {
  read_liberty $lane_lib
} elseif {$lane_lib eq "none"} {
  puts "warning: no timing view of $lane_cell, paths through the lanes are not timed"
} else {
  error "no timing view $lane_lib"
}
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $threads

set db [ord::get_db]
set block [ord::get_db_block]
proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}
proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# clock of a register, through buffers and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set next NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
          ([[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {A CLK})} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# regions in the spine
# A register joins a region when its name and clock match one of the
# region's entries. Synthesis keeps names on the registers only, so the logic
# between them is placed freely. Each region is as wide as its registers need
# at the region density, and the hub's is centred on the channel between
# lanes 3 and 4.
set core [$block getCoreArea]
set spine_low [expr {[[[$block findInst u_lane0] getBBox] yMax] + [dbu [lindex $lane_halo 1]]}]
set spine_high [$core yMax]
set west_lane [[$block findInst u_lane3] getBBox]
set east_lane [[$block findInst u_lane4] getBBox]
set centre [expr {([$west_lane xMax] + [$east_lane xMin]) / 2}]
set members {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getMaster] isBlock] || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  dict for {region entries} $region_cells {
    foreach entry $entries {
      lassign $entry pattern clock
      if {[string match $pattern $name] && [clock_root [$clock_pin getNet]] eq $clock} {
        dict lappend members $region $inst
      }
    }
  }
}
dict for {region entries} $region_cells {
  if {![dict exists $members $region]} {
    error "no instances for the $region region"
  }
  set area 0
  foreach inst [dict get $members $region] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set width [expr {max([dbu $region_min_width], int($area / ($spine_high - $spine_low) / $region_density))}]
  switch $region {
    hub {
      set x0 [expr {$centre - $width / 2}]
      set x1 [expr {$centre + $width / 2}]
    }
    west {
      set x0 [$core xMin]
      set x1 [expr {$x0 + $width}]
    }
    east {
      set x1 [$core xMax]
      set x0 [expr {$x1 - $width}]
    }
  }
  set fence [odb::dbRegion_create $block $region]
  odb::dbBox_create $fence $x0 $spine_low $x1 $spine_high
  set group [odb::dbGroup_create $fence $region]
  foreach inst [dict get $members $region] {
    $group addInst $inst
  }
  puts [format "region %s: %d cells, %.1f to %.1f um" $region \
    [llength [dict get $members $region]] [microns $x0] [microns $x1]]
}

# Repair gives its new buffers the group of the cell that drives them, and
# legalization would then pull them hundreds of microns into that region.
# Only registers stay in the groups.
proc release_buffers {} {
  global block
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      if {[$inst findITerm CLK] eq "NULL"} {
        $group removeInst $inst
      }
    }
  }
}

# global placement
global_placement -timing_driven -density $place_density -random_seed $place_seed
release_buffers
write_db $results/global.odb

# scan chains
# The chains run scan_in, lanes 0 to 7, then the top's own flops from east to
# west, clk before pclk, and end on the chain's westmost clk flop, next to the
# pclk flops and the scan ports on the west edge. The scan_out budgets count
# from clk's arrival, so a chain that ended on a pclk flop would be timed
# against clk for setup only, with hold cut between the clocks. The RTL chains
# the lanes through lockup latches; here a latch on the launching clock goes
# wherever a chain passes from one clock tree to another, which means after
# lane 7 and twice between the top's two clocks. A chain with no clk flop of
# its own that ends on a pclk flop gets a latch before scan_out.
set lockup_master [$db findMaster $lockup_cell]
set lockups 0
proc add_lockup {from clock x y} {
  global block lockup_master lockups
  set name scan_lockup_$lockups
  set inst [odb::dbInst_create $block $lockup_master $name]
  set net [odb::dbNet_create $block ${name}_q]
  [$inst findITerm D] connect $from
  [$inst findITerm CLK] connect $clock
  [$inst findITerm Q] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr lockups
  return $net
}
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc net_of {iterm name} {
  global block
  if {[$iterm getNet] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return [$iterm getNet]
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk pclk}} {
    error "[$inst getName] has a clock from '$root'"
  }
  lassign [pin_centre [$inst findITerm CLK]] x y
  lappend flops [list [expr {$root eq "pclk"}] [expr {-$x}] $y $inst]
}
set flops [lsort -integer -index 1 [lsort -integer -index 2 $flops]]
set flops [lsort -integer -index 0 $flops]
puts "scan: [llength $flops] flops of the top in $scan_chains chains"

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port_in [$block findBTerm "$scan_in_port\[$chain\]"]
  set port_out [$block findBTerm "$scan_out_port\[$chain\]"]
  if {$port_in eq "NULL" || $port_out eq "NULL"} {
    error "no scan ports for chain $chain"
  }

  # lanes, chained by the RTL from scan_in to the last lane's scan_out
  set lane [$block findInst u_lane[expr {$lane_count - 1}]]
  set path [[$lane findITerm "scan_out\[$chain\]"] getNet]
  if {$path eq "NULL"} {
    error "chain $chain does not leave the last lane"
  }
  set clock [[$lane findITerm clk] getNet]

  # own flops
  set chain_flops {}
  for {set i $chain} {$i < [llength $flops]} {incr i $scan_chains} {
    lappend chain_flops [lindex $flops $i]
  }
  # the westmost clk flop that is no synchroniser's first stage goes last
  set first_pclk [lsearch -index 0 $chain_flops 1]
  if {$first_pclk > 0} {
    for {set i [expr {$first_pclk - 1}]} {$i >= 0} {incr i -1} {
      if {![string match $sync_first_stage [[lindex $chain_flops $i 3] getName]]} {
        set final [lindex $chain_flops $i]
        set chain_flops [linsert [lreplace $chain_flops $i $i] end $final]
        break
      }
    }
  }
  set last [expr {[llength $chain_flops] - 1}]
  if {$last > 0 && [string match $sync_first_stage [[lindex $chain_flops $last 3] getName]]} {
    set chain_flops [lreplace $chain_flops $last-1 $last [lindex $chain_flops $last] [lindex $chain_flops $last-1]]
  }
  set from_lane 1
  foreach flop $chain_flops {
    set inst [lindex $flop 3]
    set scan_in [$inst findITerm SI]
    set flop_clock [[$inst findITerm CLK] getNet]
    if {$from_lane || [clock_root $clock] ne [clock_root $flop_clock]} {
      lassign [pin_centre $scan_in] x y
      set path [add_lockup $path $clock $x $y]
    }
    $scan_in disconnect
    $scan_in connect $path
    set path [net_of [$inst findITerm QN] [$inst getName]_scan]
    set clock $flop_clock
    set from_lane 0
  }

  # chain end
  if {[clock_root $clock] ne "clk"} {
    lassign [pin_centre [[lindex $chain_flops end 3] findITerm QN]] x y
    set path [add_lockup $path $clock $x [expr {$y + [dbu 1.0]}]]
  }
  # Timing-driven placement may have buffered the last lane's scan_out on its way to the
  # port. Once the port moves to the chain's end, those buffers drive nothing and go.
  set old [$port_out getNet]
  $port_out disconnect
  $port_out connect $path
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set driver NULL
    set sinks 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$sinks || $driver eq "NULL" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $input
  }
}
puts "scan: $lockups lockup latches"

# port buffers
# buffer_ports leaves out the ports wired straight to the lanes and the inputs
# under case analysis, yet both switch, so these get a buffer one by one.
buffer_ports
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -net [string map {[ \\[ ] \\]} [$net getName]] -buffer_cell $port_buffer_cell -buffer_name port_buffer
  incr port_buffers
}
puts "ports: $port_buffers buffers added by hand"
global_connect

# Timing repair removes buffers it finds on a path and rebuffers it, and one such pass
# after the tree left rst_n on an AND gate with no buffer. The input ports' own buffers
# are therefore held from here on, to the end of the flow.
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    [$iterm getInst] setDoNotTouch 1
    incr held
  }
}
puts "ports: $held input buffers held"

# repair and legalization
# Setup is repaired by sizing and buffering alone, so the logic keeps its
# form for the equivalence check. The slack before the repair is logged.
estimate_parasitics -placement
repair_design
release_buffers
puts "before timing repair"
report_tns
report_wns
repair_timing -setup -skip_pin_swap
release_buffers
detailed_placement
improve_placement
check_placement -verbose

# reports
set logic 0
set logic_area 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch [$master getType] {
    CORE {
      incr logic
      set logic_area [expr {$logic_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    CORE_WELLTAP -
    ENDCAP {
      incr taps
    }
  }
}
puts [format "cells %d, %.1f um2, taps %d" $logic $logic_area $taps]
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $results/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $results/place_hold.rpt

write_db $results/place.odb
write_def $results/place.def
