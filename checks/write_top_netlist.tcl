# The top's flow writes no netlist before routing, so the checks write their own from the database.
foreach name {TOP_DB TOP_NETLIST} {
  if {![info exists ::env($name)]} {
    error "set $name"
  }
}
if {![file exists $::env(TOP_DB)]} {
  error "$::env(TOP_DB) is missing"
}

read_db $::env(TOP_DB)
set taps [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![string match *TAPCELL* [$master getName]] && ![$master isFiller]} continue
  $master getName
}]]
write_verilog -remove_cells $taps $::env(TOP_NETLIST)
puts "wrote $::env(TOP_NETLIST) from $::env(TOP_DB)"
