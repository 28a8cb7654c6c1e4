set block [ord::get_db_block]

# scan flops in a serpentine by location
set strip_width 11.0
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set strip [expr {int([ord::dbu_to_microns $x] / $strip_width)}]
  set key [expr {$strip % 2 ? -$y : $y}]
  lappend flops [list $strip $key [$inst getName] $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
  error "only $count scan flops for $scan_chains chains"
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# Removes what drove a tied-off scan output, through buffers and inverters back to the tie cell.
proc drop_tie_off {net} {
  set driver ""
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$driver eq ""} {
    error "[$net getName] has no driver"
  }
  set kind [[$driver getMaster] getName]
  if {[string match TIE* $kind]} {
    set input ""
  } elseif {[string match BUF* $kind] || [string match INV* $kind]} {
    set input [[$driver findITerm A] getNet]
  } else {
    error "[$net getName] is driven by [$driver getName], not by a tie cell"
  }
  if {$loads} return
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$input ne ""} {
    drop_tie_off $input
  }
}

set chain_file [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set members [lmap entry [lrange $flops $first $last] { lindex $entry 3 }]

  # The flop nearest the scan output closes the chain, because that path is also timed in functional mode.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set pin [$scan_out getBBox]
  set distances [lmap inst $members {
    lassign [$inst getLocation] x y
    expr {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])}
  }]
  set nearest [lindex [lsort -integer -indices $distances] 0]
  set members [concat [lreplace $members $nearest $nearest] [list [lindex $members $nearest]]]

  # A chain must not end on the first stage of a synchronizer, so the last other flop moves to the end.
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $sync_first_stage [[lindex $members $index] getName]]} break
  }
  if {$index < 0} {
    error "chain $chain holds only synchronizer stages"
  }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }

  # the scan output may still be tied off as in the source
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    drop_tie_off $old
  }
  $scan_out connect $net

  puts $chain_file "chain $chain [llength $members]"
  foreach inst $members {
    puts $chain_file "  [$inst getName]"
  }
}
close $chain_file
puts "stitched $count scan flops into $scan_chains chains"
