set platform $::env(PLATFORM_DIR)

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
read_def $::env(HANDOFF_DEF)

# The technology LEF has no via resistance, so the extraction takes the platform's values, given in kilohms.
set rc [open $platform/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> via kilohms]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {1000.0 * $kilohms}]
  }
}
close $rc

# one model in the rules, one extraction for every corner
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spefs $::env(HANDOFF_SPEFS)
write_spef [lindex $spefs 0]
foreach spef [lrange $spefs 1 end] {
  file copy -force [lindex $spefs 0] $spef
}
