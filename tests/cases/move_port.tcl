# a copy of a layout with one port's pins moved to the north edge, a bad input for the strip's edge check
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm $::env(MOVE_PORT)]
if {$bterm eq "NULL"} {
  error "no port $::env(MOVE_PORT)"
}
set moved {}
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    lappend moved [list [$box getTechLayer] [$box xMin] [$box xMax] [$box dx] [$box dy]]
  }
  odb::dbBPin_destroy $bpin
}
foreach pin $moved {
  lassign $pin layer x0 x1 width height
  set bpin [odb::dbBPin_create $bterm]
  set side [expr {max($width, $height)}]
  odb::dbBox_create $bpin $layer $x0 [expr {[$die yMax] - $side}] [expr {$x0 + min($width, $height)}] [$die yMax]
  $bpin setPlacementStatus PLACED
}
write_db $::env(MOVED_DB)
puts "moved $::env(MOVE_PORT) to the north edge"
