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

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
