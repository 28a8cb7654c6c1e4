source [file join [file dirname [info script]] settings.tcl]

read_db [setting CHECK_DB $results/place.odb]

set block [ord::get_db_block]
set faults 0
proc fault {message} {
  global faults
  puts "fault: $message"
  incr faults
}

# buffers and inverters that repair puts on chain and enable nets
proc passes_through {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc sinks {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[passes_through [$iterm getInst]]} {
        lappend queue [output_of [$iterm getInst]]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && ([passes_through $inst] ||
              [[$input getMTerm] getName] eq "CLK" || [[$input getMTerm] getSigType] eq "CLOCK")} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# scan flops of the top
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set flops $inst 0
    if {[source_port [[$inst findITerm SE] getNet]] ne $scan_enable_port} {
      fault "[$inst getName]/SE is not on $scan_enable_port"
    }
  }
}

# chains
set expected {}
for {set k 0} {$k < $lane_count} {incr k} {
  lappend expected u_lane$k
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "$scan_in_port\[$chain\]"]
  set net [$port getNet]
  set lanes {}
  set clock $scan_in_port
  set after_lane 0
  set latched 0
  set last ""
  set length 0
  while {1} {
    set entries {}
    foreach sink [sinks $net] {
      if {[string match *dbBTerm* $sink]} {
        if {[$sink getName] eq "$scan_out_port\[$chain\]"} {
          lappend entries $sink
        }
        continue
      }
      set inst [$sink getInst]
      set pin [[$sink getMTerm] getName]
      if {([[$inst getMaster] getName] eq $lane_cell && $pin eq "scan_in\[$chain\]") ||
          ([[$inst getMaster] getName] eq $lockup_cell && $pin eq "D") || $pin eq "SI"} {
        lappend entries $sink
      }
    }
    if {[llength $entries] != 1} {
      fault "chain $chain branches or stops after [llength $lanes] lanes and $length flops ([llength $entries] next elements)"
      break
    }
    set entry [lindex $entries 0]
    if {[string match *dbBTerm* $entry]} {
      break
    }
    set inst [$entry getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $lockup_cell} {
      set latched 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {$master eq $lane_cell} {
      set flop_clock lane
    } else {
      set flop_clock [source_port [[$inst findITerm CLK] getNet]]
    }
    if {($after_lane || ($flop_clock ne $clock && $clock ne $scan_in_port)) && !$latched} {
      fault "chain $chain has no lockup latch before [$inst getName]"
    }
    set latched 0
    if {$master eq $lane_cell} {
      lappend lanes [$inst getName]
      set after_lane 1
      set clock lane
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    } else {
      if {![dict exists $flops $inst]} {
        fault "chain $chain passes [$inst getName], which is no scan flop of the top"
        break
      }
      if {[dict get $flops $inst]} {
        fault "chain $chain passes [$inst getName] a second time"
        break
      }
      dict set flops $inst 1
      set after_lane 0
      set clock $flop_clock
      set last [$inst getName]
      incr length
      set net [[$inst findITerm QN] getNet]
    }
  }
  if {$lanes ne $expected} {
    fault "chain $chain passes the lanes as {$lanes}"
  }
  if {[string match $sync_first_stage $last]} {
    fault "chain $chain ends on the synchronizer stage $last"
  }
  puts "chain $chain: [llength $lanes] lanes, $length flops of the top, ends at $last"
}
set missed [llength [lsearch -all [dict values $flops] 0]]
if {$missed} {
  fault "$missed scan flops of the top are on no chain"
}

if {$faults} {
  error "scan check: $faults faults"
}
puts "scan check: pass"
