source [file join [file dirname [info script]] .. top eco_procs.tcl]

# CONTROL.single and ID revision 2 on the routed strip of release 1.1
# Every cell of the start stays where it is. The new cells follow the patched RTL's netlist,
# written out here by hand at the registers that the change touches (ECO, Cells).
set start [setting ECO_START build/ulc/final.odb]
set start_spef [setting ECO_START_SPEF build/ulc/final.spef]
set block_name ulc

read_db $start
read_corners
set ::clock_tree_built 1
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
read_parasitics $start_spef
read_sdc $sdc_file
read_parasitics $start_spef
puts "before the eco"
report_worst_slack -max
report_worst_slack -min
report_tns

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fill comes back in the finish
remove_fillers
set frozen {}
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
puts "eco: [dict size $frozen] cells in the start"
set loads_before {}
foreach net [$block getNets] {
  dict set loads_before [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}
global_route -start_incremental

# lookups
proc cell {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}
proc pin_net {name pin} {
  set iterm [[cell $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $name/$pin is not connected"
  }
  return [$iterm getNet]
}
# an input port's net inside the strip, after its port buffer
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  set sinks [$net getITerms]
  if {[llength $sinks] == 1 && [string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
    return [[[[lindex $sinks 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# new cells, their nets and their intended places
set added {}
set touched {}
proc note_net {net} {
  global touched
  dict set touched [$net getName] 1
}
proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  note_net $net
  return $net
}
# $(call add CELL MASTER {PIN NET ...} OUTPUT): the cell and the net on its output
proc add {name master inputs output} {
  global db block added
  set lib_cell [$db findMaster $master]
  if {$lib_cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $lib_cell $name]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    note_net $net
  }
  set out [new_net ${name}_out]
  [$inst findITerm $output] connect $out
  lappend added $inst
  return $out
}

# the sink that carries a flop's scan chain on: the next flop's SI, a lockup latch, the lane, a
# port, or a buffer that repair put ahead of one of these
proc scan_sink {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SI" || [string match DLL* $master] || [string match scan_in* $pin]} {
      return $iterm
    }
    if {[string match BUF* $master] && [scan_sink [[[$iterm getInst] findITerm Y] getNet]] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# the gates ahead of a flop's input, back to flops and ports
proc input_cone {net {found {}}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [dict exists $found [$inst getName]]} {
      continue
    }
    dict set found [$inst getName] 1
    foreach input [$inst getITerms] {
      if {![$input isOutputSignal] && [$input getSigType] ni {POWER GROUND} && [$input getNet] ne "NULL"} {
        set found [input_cone [$input getNet] $found]
      }
    }
  }
  return $found
}

# move the sinks of a flop's output that read the register's value onto another net
# The flop's own hold path and its scan chain stay where they are. A gate of the hold path
# that other logic reads too gets a copy on the new net for those readers.
proc move_loads {flop to} {
  global origin
  set from [pin_net $flop QN]
  set chain [scan_sink $from]
  set hold [input_cone [pin_net $flop D]]
  set gate NULL
  foreach iterm [$to getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  set moved 0
  foreach iterm [$from getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || $iterm eq $chain || $inst eq $gate} {
      continue
    }
    if {[dict exists $hold [$inst getName]]} {
      set others {}
      set output NULL
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          set output $pin
          foreach sink [[$pin getNet] getITerms] {
            set reader [$sink getInst]
            if {$sink ne $pin && ![dict exists $hold [$reader getName]] && $reader ne [cell $flop]} {
              lappend others $sink
            }
          }
        }
      }
      if {[llength $others]} {
        set inputs {}
        foreach pin [$inst getITerms] {
          if {![$pin isOutputSignal] && [$pin getSigType] ni {POWER GROUND} && [$pin getNet] ne "NULL"} {
            lappend inputs [[$pin getMTerm] getName] [expr {$pin eq $iterm ? $to : [$pin getNet]}]
          }
        }
        set name eco_[string trim [$inst getName] _]_copy
        set copy [add $name [[$inst getMaster] getName] $inputs [[$output getMTerm] getName]]
        dict set origin $name [$inst getName]
        note_net [$output getNet]
        foreach sink $others {
          $sink disconnect
          $sink connect $copy
          incr moved
        }
      }
      continue
    }
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  foreach bterm [$from getBTerms] {
    error "eco: [$from getName] drives port [$bterm getName]"
  }
  note_net $from
  return $moved
}

# put a cell ahead of an input pin
proc insert_before {name pin net} {
  set iterm [[cell $name] findITerm $pin]
  note_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}

# a copy of the cone ahead of a flop's input for a new flop, with the nets in the map replaced
# Only gates that a replaced net reaches are copied, buffers too, each placed beside its
# original, so that the copy is buffered as the cone was where it crosses the strip.
proc clone_cone {net map prefix} {
  global cloned replaced
  set key [$net getName]
  if {[dict exists $map $key]} {
    dict set replaced $key 1
    return [dict get $map $key]
  }
  if {[dict exists $cloned $key]} {
    return [dict get $cloned $key]
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    return $net
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    dict set cloned $key $net
    return $net
  }
  set inputs {}
  set changed 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set source [clone_cone [$iterm getNet] $map $prefix]
    if {$source ne [$iterm getNet]} {
      set changed 1
    }
    lappend inputs [[$iterm getMTerm] getName] $source
  }
  if {!$changed} {
    set source $net
  } else {
    global clone_count origin
    incr clone_count
    set source [add ${prefix}_$clone_count [$master getName] $inputs [[$driver getMTerm] getName]]
    dict set origin ${prefix}_$clone_count [$inst getName]
  }
  dict set cloned $key $source
  return $source
}

# every replaced net must be reached, or the copy would read the old register
proc cone_for {flop map prefix} {
  global cloned replaced
  set cloned {}
  set replaced {}
  set source [clone_cone [pin_net $flop D] $map $prefix]
  foreach key [dict keys $map] {
    if {![dict exists $replaced $key]} {
      error "eco: the cone ahead of $flop does not reach $key"
    }
  }
  return $source
}

# a new scan flop beside another, on its clock and scan enable, put after it in its chain
set flop_master SDFHx1_ASAP7_75t_L
proc add_flop {name beside} {
  global db block flop_master added
  set inst [odb::dbInst_create $block [$db findMaster $flop_master] $name]
  set old [cell $beside]
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [pin_net $beside $pin]
    note_net [pin_net $beside $pin]
  }
  set chain_net [pin_net $beside QN]
  set next [scan_sink $chain_net]
  if {$next eq "NULL"} {
    error "eco: $beside carries no scan chain"
  }
  set out [new_net ${name}_qn]
  [$inst findITerm QN] connect $out
  $next disconnect
  $next connect $out
  [$inst findITerm SI] connect $chain_net
  note_net $chain_net
  $inst setLocation {*}[$old getLocation]
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}
# the chain of a top flop, found by walking its scan path back to the last lane's scan_out[k]
proc chain_of {flop} {
  set inst [cell $flop]
  set pin SI
  while 1 {
    set driver NULL
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "eco: the scan path ahead of $flop ends at a net without a driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> chain] && [[$inst getMaster] isBlock]} {
      return $chain
    }
    if {[string match SDF* $master]} {
      set pin SI
    } elseif {[string match DLL* $master]} {
      set pin D
    } elseif {[string match BUF* $master]} {
      set pin A
    } else {
      error "eco: the scan path ahead of $flop passes [$inst getName] ($master)"
    }
  }
}
proc connect_d {inst net} {
  [$inst findITerm D] connect $net
  note_net $net
}

set clone_count 0
set origin {}

# register file: CONTROL.single beside CONTROL.run, with the same write enable and reset
set reg_run {u_apb.reg_run$_SDFFE_PP0P_}
set reg_single [add_flop {u_apb.reg_single$_SDFFE_PP0P_} $reg_run]
connect_d $reg_single [cone_for $reg_run [dict create \
  [[port_net {apb_pwdata[0]}] getName] [port_net {apb_pwdata[1]}] \
  [[pin_net $reg_run QN] getName] [pin_net [$reg_single getName] QN]] eco_reg_single]

# held and copied register file, one bit longer, CONTROL.single above CONTROL.run
set held_run {u_apb.held\[93\]$_DFFE_PP_}
set held_single [add_flop {u_apb.held\[94\]$_DFFE_PP_} $held_run]
connect_d $held_single [cone_for $held_run [dict create \
  [[pin_net $reg_run QN] getName] [pin_net [$reg_single getName] QN] \
  [[pin_net $held_run QN] getName] [pin_net [$held_single getName] QN]] eco_held_single]

set copy_run {u_apb.copy\[93\]$_SDFF_PP0_}
set copy_single [add_flop {u_apb.copy\[94\]$_SDFF_PP0_} $copy_run]
connect_d $copy_single [cone_for $copy_run [dict create \
  [[pin_net $held_run QN] getName] [pin_net [$held_single getName] QN]] eco_copy_single]

# configuration in force
set force_run {u_timing.force_run$_SDFFE_PP0P_}
set force_single [add_flop {u_timing.force_single$_SDFFE_PP0P_} $force_run]
connect_d $force_single [cone_for $force_run [dict create \
  [[pin_net $copy_run QN] getName] [pin_net [$copy_single getName] QN] \
  [[pin_net $force_run QN] getName] [pin_net [$force_single getName] QN]] eco_force_single]

# the copy differs from the configuration in force also when single does
set differs {u_timing.differs$_SDFF_PP1_}
set single_differs [add eco_differs_xor XOR2x1_ASAP7_75t_R \
  [list A [pin_net [$copy_single getName] QN] B [pin_net [$force_single getName] QN]] Y]
insert_before $differs D [add eco_differs_or OR2x2_ASAP7_75t_R \
  [list A [pin_net $differs D] B $single_differs] Y]

# read data: ID 0x554C4302 at 0x000, and CONTROL.single at bit 1 of 0x004
# Both addresses are read in the first selected cycle that no transfer finishes in, with
# every address bit but bit 2 low: its read data then changes only in bits 0 and 1.
set address_high [add eco_read_address_high OR4x1_ASAP7_75t_R [list \
  A [port_net {apb_paddr[11]}] B [port_net {apb_paddr[10]}] C [port_net {apb_paddr[9]}] D [port_net {apb_paddr[8]}]] Y]
set address_middle [add eco_read_address_middle OR4x1_ASAP7_75t_R [list \
  A [port_net {apb_paddr[7]}] B [port_net {apb_paddr[6]}] C [port_net {apb_paddr[5]}] D [port_net {apb_paddr[4]}]] Y]
set address_low [add eco_read_address_low OR4x1_ASAP7_75t_R [list \
  A [port_net {apb_paddr[3]}] B [port_net {apb_paddr[1]}] C [port_net {apb_paddr[0]}] D [port_net apb_pwrite]] Y]
set address_zero [add eco_read_address_zero NOR3x1_ASAP7_75t_R \
  [list A $address_high B $address_middle C $address_low] Y]
set enable_low [add eco_read_enable_low INVx1_ASAP7_75t_R [list A [port_net apb_penable]] Y]
set not_finish [add eco_read_not_finish OR2x2_ASAP7_75t_R \
  [list A $enable_low B [pin_net {u_apb.apb_pready$_SDFFE_PP0P_} QN]] Y]
set read_low [add eco_read_low AND5x1_ASAP7_75t_R [list \
  A [port_net apb_psel] B [pin_net {u_apb.active$_SDFFE_PP0P_} QN] C [pin_net _37477_ Y] D $not_finish E $address_zero] Y]
set read_low_n [add eco_read_low_n INVx1_ASAP7_75t_R [list A $read_low] Y]
set prdata0 {u_apb.apb_prdata\[0\]$_SDFFE_PP0P_}
set prdata1 {u_apb.apb_prdata\[1\]$_SDFFE_PP0P_}
insert_before $prdata0 D [add eco_read_bit0 OA21x2_ASAP7_75t_R \
  [list A1 [port_net {apb_paddr[2]}] A2 $read_low_n B [pin_net $prdata0 D]] Y]
set bit1_set [add eco_read_bit1_set NAND2x1_ASAP7_75t_R \
  [list A [port_net {apb_paddr[2]}] B [pin_net [$reg_single getName] QN]] Y]
insert_before $prdata1 D [add eco_read_bit1 AO21x1_ASAP7_75t_R \
  [list A1 $read_low A2 $bit1_set B [pin_net $prdata1 D]] Y]

# selection: with single set, only slot 0 is kept, and the kept lanes are cut to slot 0's
set single [add eco_select_single INVx1_ASAP7_75t_R [list A [pin_net [$force_single getName] QN]] Y]
for {set slot 1} {[$block findInst [format {u_select.used_s6\[%d\]$_SDFFE_PP0P_} $slot]] ne "NULL"} {incr slot} {
  set used [format {u_select.used_s6\[%d\]$_SDFFE_PP0P_} $slot]
  set kept [add eco_select_slot$slot OR2x2_ASAP7_75t_R [list A [pin_net $used QN] B $single] Y]
  puts "eco: slot $slot, [move_loads $used $kept] loads"
}
for {set bit 0} {$bit < 3} {incr bit} {
  set lane_bit_n($bit) [pin_net [format {u_select.lane_s6\[0\]\[%d\]$_SDFFE_PP0P_} $bit] QN]
  set lane_bit($bit) [add eco_select_lane_bit$bit INVx1_ASAP7_75t_R [list A $lane_bit_n($bit)] Y]
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set terms {}
  foreach bit {0 1 2} pin {A B C} {
    lappend terms $pin [expr {($lane >> $bit) & 1 ? $lane_bit($bit) : $lane_bit_n($bit)}]
  }
  set other [add eco_select_other$lane NAND3x1_ASAP7_75t_R $terms Y]
  set kept_flop [format {u_select.kept_s6\[%d\]$_SDFFE_PP0P_} $lane]
  set kept_n [pin_net $kept_flop QN]
  set kept [add eco_select_lane$lane AO21x1_ASAP7_75t_R [list A1 $single A2 $other B $kept_n] Y]
  puts "eco: lane $lane, [move_loads $kept_flop $kept] loads"
}

# dead gates: cells of the start whose outputs the change left without a load
set dead {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0
        && [dict get $loads_before [$net getName]] > 1} {
      lappend dead [$inst getName]
    }
  }
}
puts "eco: [llength $dead] dead gates[expr {[llength $dead] ? ": [join $dead]" : ""}]"

# places
# A copied gate starts beside its original, and any other new gate at the mean of the placed
# cells on its nets, leaving out nets of more than 16 pins (clocks, resets and scan enable).
# Legalization then moves only the new cells, with every cell of the start locked.
foreach inst $added {
  if {[dict exists $origin [$inst getName]]} {
    $inst setLocation {*}[[cell [dict get $origin [$inst getName]]] getLocation]
    $inst setPlacementStatus PLACED
  }
}
foreach pass {first second} {
foreach inst $added {
  if {[$inst findITerm CLK] ne "NULL" || [dict exists $origin [$inst getName]]
      || ($pass eq "first" && [$inst getPlacementStatus] ne "NONE")} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
        set box [$neighbour getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    error "eco: [$inst getName] has no placed neighbours"
  }
  $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}
}
global_connect
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} {
    lassign [dict get $frozen [$inst getName]] location status
    if {[$inst getLocation] ne $location} {
      error "eco: [$inst getName] moved"
    }
    $inst setPlacementStatus $status
  }
}
check_placement -verbose

set report [open $results/eco_cells.txt w]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report [format "%-40s %-24s %9.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name $dead {
  puts $report "dead $name"
}
close $report

# the chain that each new flop joined, for the scan flush check
set chains [open $results/scan_added.txt w]
foreach inst $added {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    puts $chains "chain [chain_of [$inst getName]] [$inst getName]"
  }
}
close $chains
puts "eco: [llength $added] cells added"

# routing of every net that the change touched
set cleared 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: wires of $cleared nets cleared, [dict size $touched] nets touched"
global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt
detailed_route -output_drc $results/eco_drc.rpt -verbose 1
global_connect
write_db $results/eco_routed.odb
write_def $results/eco_routed.def

# timing of the change
extract_routed $results/eco_routed.def $results/eco_routed.spef
read_parasitics $results/eco_routed.spef
read_sdc $sdc_file
read_parasitics $results/eco_routed.spef
puts "after the eco"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $results/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $results/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/eco_drv.rpt
write_db $results/eco.odb
