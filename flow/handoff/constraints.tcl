source [file join [file dirname [info script]] settings.tcl]

set mode [setting HANDOFF_MODE ""]
if {![dict exists $mode_sdc $mode]} {
  error "set HANDOFF_MODE to one of [dict keys $mode_sdc]"
}

# The port budgets count from the register nearest the mean clock arrival, which the helper of
# the constraints finds on the routed tree at the flow's own corners. Written out, each budget is
# a number against that register's clock pin.
read_corners
read_db $results/final.odb
set ::clock_tree_built 1
source $rc_script
read_spef $results/final.spef
read_sdc [dict get $mode_sdc $mode]
read_spef $results/final.spef
report_worst_slack -max
report_worst_slack -min

write_sdc $handoff/${design_top}_$mode.sdc
