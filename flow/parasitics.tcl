# The router's own extraction read the strip's long flights up to 37 ps faster, and paths from
# the lanes up to 50 ps slower, than sign-off's, and none of its settings moved that. Routed
# layouts of both levels are therefore extracted from their DEF by OpenROAD's extractor, with the
# kit's rules and via resistances, in a session of its own.
proc extract_routed {def spef} {
  global extract_lefs
  set log [file rootname $spef]_extract.log
  file delete $spef
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef EXTRACT_LEFS=$extract_lefs \
    openroad -no_splash -exit flow/extract.tcl > $log 2>@1
  if {![file exists $spef]} {
    error "no parasitics in $spef, see $log"
  }
}
