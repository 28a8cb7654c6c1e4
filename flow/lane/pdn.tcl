source flow/lane/settings.tcl

read_kit
read_db $build/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
foreach layer {M1 M2} {
  add_pdn_stripe -grid core -layer $layer -width [dict get $rail width] -pitch [dict get $rail pitch] -offset 0 -followpins
}
foreach layer {M5 M6} strap [list $m5_strap $m6_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins
# The SRAMs bring VDD and VSS on M4 across their width, so the M5 straps over them take vias down to M4.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# top rails
# A pin within spacing of an M5 strap makes pdngen stop that strap short of the topmost rail without
# a via, and the top row is then fed along its thin rail alone. The stage stops on such a strap.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  set rails {}
  set straps {}
  set vias {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        if {[[$via getTopLayer] getName] eq "M5"} {
          lappend vias "[$box xCenter],[$box yCenter]"
        }
        continue
      }
      switch [[$box getTechLayer] getName] {
        M1 { lappend rails [list [$box xMin] [$box xMax] [$box yCenter]] }
        M5 { lappend straps [$box xCenter] }
      }
    }
  }
  set top [tcl::mathfunc::max {*}[lmap rail $rails { lindex $rail 2 }]]
  set missing {}
  foreach x [lsort -integer -unique $straps] {
    foreach rail $rails {
      lassign $rail first last y
      if {$y == $top && $x > $first && $x < $last && "$x,$y" ni $vias} {
        lappend missing [format %.3f [ord::dbu_to_microns $x]]
      }
    }
  }
  if {[llength $missing]} {
    error "$net straps at x = $missing um have no via to the top rail"
  }
  puts "$net: every M5 strap over the top rail takes a via to it"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
