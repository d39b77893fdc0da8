# The tree report of a saved layout: TREE_STAGE names the database in the flow folder, whose SPEF is read when
# there is one (a routed stage) and otherwise the placement estimate.
set corners {slow fast}
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] tree_report.tcl]
set stage $::env(TREE_STAGE)
read_db $flow_dir/$stage.odb
load_wire_rc
set_wire_rc -clock -layer M5
read_modes
if {[file exists $flow_dir/$stage.spef]} {
  foreach scene [lmap scene [sta::scenes] { $scene name }] {
    read_spef -corner $scene $flow_dir/$stage.spef
  }
} else {
  estimate_parasitics -placement
}
set tree_report_file $flow_dir/reports/tree_$stage.rpt
file mkdir $flow_dir/reports
tree_report $stage
