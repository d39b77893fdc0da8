set corners $::env(HANDOFF_CORNER)
source [file join [file dirname [info script]] settings.tcl]
set tag [dict get {slow ss typical tt fast ff} $corners]
set out $::env(HANDOFF_DIR)
set work $::env(MODEL_DIR)
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Timing model. Budgets count from the clock edge at the port and the clock driver is left out, because the model
# would otherwise carry the port's driving cell in every arc. The same constraints time the flat block below.
set sdc [open $::env(SDC_FILE)]
set text [regsub -all -line {^set_driving_cell .*$} [read $sdc] {}]
close $sdc
set model_sdc $work/model_func.sdc
set file [open $model_sdc w]
puts -nonewline $file $text
close $file
read_sdc $model_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name dru_$tag -cell_name dru $out/dru_$tag.lib
set file [open $out/dru_$tag.lib]
set text [regsub {^/\*[^\n]*\*/\n} [read $file] ""]
close $file
set file [open $out/dru_$tag.lib w]
puts $file "/* timing model of block dru in mode func at [string toupper $tag], from its routed layout with extracted\n   parasitics, written by make handoff (flow/handoff_model.tcl) */"
puts -nonewline $file $text
close $file

# flat slack at every port, for the comparison with the model
set file [open $work/flat.tsv w]
foreach direction {input output} ports [list [all_inputs] [all_outputs]] {
  foreach port [lsort -dictionary [lmap port $ports { get_full_name $port }]] {
    set object [get_ports $port]
    puts $file [join [list $port $direction [get_property $object slack_max] [get_property $object slack_min]] \t]
  }
}
close $file

# a top with the model alone, ports named as the block's
set buses {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set width [expr {[dict exists $buses $base] ? max($bit + 1, [lindex [dict get $buses $base] 1]) : $bit + 1}]
    dict set buses $base [list $direction $width]
  } else {
    dict set buses $name [list $direction 0]
  }
}
set file [open $work/model_top.v w]
puts $file "module dru_model_top ([join [dict keys $buses] {, }]);"
dict for {name info} $buses {
  lassign $info direction width
  puts $file "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $file "  dru u_dru ([join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] {, }]);"
puts $file "endmodule"
close $file
