set corners $::env(HANDOFF_CORNER)
source [file join [file dirname [info script]] settings.tcl]
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# the mode's constraints as the timer reads them on the routed layout at this corner, budgets at the clock's arrival
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -digits 6 $::env(HANDOFF_OUT)
