source [file join [file dirname [info script]] power_setup.tcl]

set out [open $::env(POWER_OUT) w]
puts $out "workload $::env(WORKLOAD)"
puts $out "layout [file tail $::env(LAYOUT_DEF)]"
puts $out "parasitics $parasitics"
puts $out "clocks [expr {$::clock_tree_built ? "propagated" : "ideal, no clock tree"}]"

lassign [apply_activity $::env(SAIF) $::env(SAIF_SCOPE)] duration found lost names
puts $out [format "duration_ns %.3f" $duration]
puts $out "nets $found with activity, $lost without"
foreach name $names {
  puts $out "no activity: $name"
}

# pins by the origin of their activity
set origins [dict create]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_hierarchical]} continue
  dict incr origins [lindex [get_property $pin activity] 2]
}
puts $out "pins $origins"

# Share of the window in which each macro enable is high, and the macro's power by its typical view in W
# (internal, switching, leakage).
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {$cell ni $macro_masters} continue
  set name [get_full_name $inst]
  set enables [expr {[string match fakeregfile_* $cell] ? {wen_in ren_in} : {ce_in}}]
  set fields {}
  foreach pin $enables {
    lassign [get_property [get_pins $name/$pin] activity] density duty origin
    lappend fields $pin [format %.4f $duty] $origin
  }
  puts $out "macro $name $cell $fields"
  puts $out [format "macro_power %s %.5e %.5e %.5e" $name {*}[lrange [sta::instance_power $inst $scene] 0 2]]
}

with_output_to_variable summary { report_power -digits 5 }
puts $out [string trim $summary]

# Clock tree by part. The timer's Clock group holds the cells whose outputs all carry a clock, and a cell's
# switching power is that of the net that it drives, so the clock nets are the switching power of the group.
set parts {buffers {BUF* HB* INV* CKINV*} gates ICG*}
foreach {part patterns} $parts {
  set sums {0 0 0}
  set count 0
  foreach pattern $patterns {
    foreach inst [get_cells -quiet -filter "ref_name =~ $pattern" *] {
      set outputs [get_pins -of_objects $inst -filter "direction == output"]
      if {[llength $outputs] == 0} continue
      set clocked 1
      foreach pin $outputs {
        if {![sta::is_clock $pin]} {
          set clocked 0
          break
        }
      }
      if {!$clocked} continue
      set sums [lmap sum $sums value [lrange [sta::instance_power $inst $scene] 0 2] { expr {$sum + $value} }]
      incr count
    }
  }
  puts $out [format "clock_tree %s %d %.5e %.5e %.5e" $part $count {*}$sums]
}
close $out
puts $summary
