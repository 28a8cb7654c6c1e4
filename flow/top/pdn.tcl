source [file join [file dirname [info script]] settings.tcl]

read_db $results/floorplan.odb

# supply nets
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# strip grid
# M1 and M2 rails, M5 and M6 straps feed the rows of the spine, the band and
# the channels. M7 runs over the whole strip to meet the lanes' M6 pins, and
# M8 and M9 carry the current along and across it. M9 becomes the supply pins.
define_pdn_grid -name strip -voltage_domains CORE -pins M9
add_pdn_stripe -grid strip -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid strip -layer M2 -width $rail_width -followpins
dict for {layer strap} $straps {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid strip -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid strip -layers {M1 M2}
add_pdn_connect -grid strip -layers {M2 M5}
add_pdn_connect -grid strip -layers {M5 M6}

# The deck wants 45 nm between V6 cuts and pdngen packs them at 34 nm, so the
# cut pitch is given. V8 likewise needs a wider pitch than the default array.
add_pdn_connect -grid strip -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid strip -layers {M7 M8}
add_pdn_connect -grid strip -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# lanes
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_cell
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen -failed_via_report $results/pdn_failed_vias.rpt

# M8 and M9 have no resistance in the kit's LEF, which stops the drop
# analysis. The values are those of the extraction rules, and they are kept
# in the database for the later steps.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

check_power_grid -net $power_net
check_power_grid -net $ground_net
write_db $results/pdn.odb
