source flow/lane/settings.tcl

read_kit
read_db $build/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan twins
# Every flop takes the scan flop of the same drive and flavor. The masters differ in their pins, so each
# flop is made anew under its own name. Flops of the reset synchronizer have an asynchronous reset,
# which no scan flop has, so they stay as they are.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFF* [$master getName]]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} { set excluded 1 }
  }
  if {$excluded} continue
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_.*)$} [$master getName] -> kind flavor]} {
    error "$name: unknown cell [$master getName]"
  }
  if {![dict exists $scan_twins $kind]} {
    error "$name: [$master getName] has no scan twin"
  }
  set twin [$db findMaster [dict get $scan_twins $kind]$flavor]
  if {$twin eq "NULL"} {
    error "$name: no cell [dict get $scan_twins $kind]$flavor"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops for scan flops"
global_connect

write_db $build/scan_swap.odb
