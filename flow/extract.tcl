set platform $::env(FLOW_HOME)/platforms/asap7

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, so they take the kit's per-via values, which
# its RC script gives in kohm.
set rc [open $platform/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kohm]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
  }
}
close $rc

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
