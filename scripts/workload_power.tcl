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

# Clock tree by level and by root. Each clock cell is placed under the nearest gate upstream of its clock input:
# root gates, stage gates (the other instantiated gates) and gates inferred from register enables. The group is
# the root gate above, or free for the ungated clocks.
set roots {u_read_clock_gate.u_icg read u_write_clock_gate.u_icg write u_control_clock_gate.u_icg control}
set upstream_cache [dict create]

proc gate_level {name} {
  if {[dict exists $::roots $name]} { return root }
  if {[string match *_gate.u_icg $name]} { return stage }
  return inferred
}

# nearest gate upstream of a clock cell, or {} where the clock comes from a port
proc upstream_gate {inst} {
  set name [get_full_name $inst]
  if {[dict exists $::upstream_cache $name]} { return [dict get $::upstream_cache $name] }
  set found {}
  set current $inst
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [lindex [get_pins -of_objects $current -filter "direction == input && name != ENA && name != SE"] 0]
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} break
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} break
    set current [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $current ref_name]]} {
      set found $current
      break
    }
  }
  dict set ::upstream_cache $name $found
  return $found
}

proc gate_group {gate} {
  set name [string map {\\ {}} [get_full_name $gate]]
  if {[dict exists $::roots $name]} { return [dict get $::roots $name] }
  set above [upstream_gate $gate]
  if {$above eq ""} { return free }
  return [gate_group $above]
}

set levels [dict create]
set clock_cells {}
foreach pattern {BUF* HB* INV* CKINV* ICG*} {
  lappend clock_cells {*}[get_cells -quiet -filter "ref_name =~ $pattern" *]
}
foreach inst $clock_cells {
  set clocked 1
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  if {[llength $outputs] == 0} continue
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set clocked 0
      break
    }
  }
  if {!$clocked} continue
  set name [string map {\\ {}} [get_full_name $inst]]
  if {[string match ICG* [get_property $inst ref_name]]} {
    set level "[gate_level $name] gates"
    set group [gate_group $inst]
  } else {
    set above [upstream_gate $inst]
    if {$above eq ""} {
      set level "buffers above roots"
      set group free
    } else {
      set level "buffers below [gate_level [string map {\\ {}} [get_full_name $above]]] gates"
      set group [gate_group $above]
    }
  }
  set key [list $level $group]
  set sums [expr {[dict exists $levels $key] ? [dict get $levels $key] : {0 0 0 0}}]
  set power [lrange [sta::instance_power $inst $scene] 0 2]
  dict set levels $key [list [expr {[lindex $sums 0] + 1}] {*}[lmap sum [lrange $sums 1 3] value $power { expr {$sum + $value} }]]
}
dict for {key sums} $levels {
  lassign $key level group
  puts $out [format "clock_level %s|%s|%d %.5e %.5e %.5e" $level $group {*}$sums]
}
close $out
puts $summary
