set corners $::env(HANDOFF_CORNER)
if {[llength $corners] != 1} {
  error "a timing model is written with one corner loaded, not $corners"
}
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
set library [regsub {^/\*[^\n]*\*/\n} [read $file] ""]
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

# Arcs from one output of a cell to another, such as CON to SN of the kit's full and half adders. The model
# writer does not follow them, so a port whose worst path takes one comes out optimistic in the model.
set output_arcs {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  foreach cell [get_lib_cells -quiet */$master] {
    set outputs {}
    foreach pin [get_lib_pins */$master/*] {
      if {[get_property $pin direction] eq "output"} {
        lappend outputs [get_name $pin]
      }
    }
    foreach arc [get_timing_edges -of_objects $cell] {
      lassign [get_full_name $arc] name from arrow to
      if {$from in $outputs && $to in $outputs} {
        lappend output_arcs [list $cell $from $to]
      }
    }
  }
}
set output_arcs [lsort -unique $output_arcs]

proc cut_output_arcs {cut} {
  foreach arc $::output_arcs {
    lassign $arc cell from to
    if {$cut} {
      set_disable_timing -from $from -to $to $cell
    } else {
      unset_disable_timing -from $from -to $to $cell
    }
  }
}

proc port_slacks {port} {
  set object [get_ports $port]
  lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} { get_property $object $property }
}

proc group_end {text start} {
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $index } }
    }
  }
  error "no end to the group at $start"
}

proc table_index {library template number} {
  if {![regexp "lu_table_template\\($template\\) \[\{\](\[^\}\]*)" $library -> body]
      || ![regexp "variable_1 : related_pin_transition;.*variable_2 : constrained_pin_transition;" $body]
      || ![regexp "index_$number\\(\"(\[^\"\]*)\"\\)" $body -> values]} {
    error "template $template is not indexed by clock and data slew"
  }
  split $values ,
}

# flat slack of a port at every clock and data slew of a table; the clock slew, which retimes the whole tree,
# changes in the outer loop
proc slew_slacks {port clock clock_slews data_slews} {
  set slacks {}
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports $clock]
    foreach data_slew $data_slews {
      set_input_transition $data_slew [get_ports $port]
      dict set slacks "$clock_slew $data_slew" [port_slacks $port]
    }
  }
  set_input_transition 0 [get_ports [list $port $clock]]
  return $slacks
}

# Ports that the cut arcs change. Each entry of their check tables gains the slack that the cut gives at that
# entry's slews, which is what the writer left out, so the model gives the flat block's slack.
set cut_slacks {}
cut_output_arcs 1
foreach port [concat [all_inputs] [all_outputs]] {
  dict set cut_slacks [get_full_name $port] [port_slacks [get_full_name $port]]
}
cut_output_arcs 0
set affected {}
dict for {port slacks} $cut_slacks {
  foreach writer $slacks flat [port_slacks $port] {
    if {$writer ne $flat && ("INF" in [list $writer $flat] || abs($writer - $flat) > 0.005)} {
      lappend affected $port
      break
    }
  }
}
foreach port $affected {
  if {[get_property [get_ports $port] direction] ne "input"} {
    error "$port is an output whose paths take an arc between cell outputs, which the model can't carry"
  }
  set start [string first "pin(\"$port\") \{" $library]
  if {$start < 0} {
    error "$port has no pin group in the model"
  }
  set end [group_end $library $start]
  set pin [string range $library $start $end]
  if {[llength [lsort -unique [regexp -all -inline {related_pin : "[^"]+"} $pin]]] > 1} {
    error "$port is checked against several clocks, and its slack can't be told apart by clock"
  }
  set retimed ""
  set position 0
  while {[regexp -indices -start $position {timing\(\) \{} $pin match]} {
    set group_start [lindex $match 0]
    set group_end [group_end $pin $group_start]
    set group [string range $pin $group_start $group_end]
    append retimed [string range $pin $position [expr {$group_start - 1}]]
    set position [expr {$group_end + 1}]
    if {![regexp {related_pin : "([^"]+)";} $group -> clock]
        || ![regexp {timing_type : (setup|hold)_} $group -> check]} {
      append retimed $group
      continue
    }
    foreach edge {rise fall} {
      if {![regexp "${edge}_constraint\\((\\w+)\\) \[\{\]\\s*values\\((\[^)\]*)\\);" $group table template values]} {
        error "$port $check has no $edge table"
      }
      set clock_slews [table_index $library $template 1]
      set data_slews [table_index $library $template 2]
      cut_output_arcs 1
      set writer [slew_slacks $port $clock $clock_slews $data_slews]
      cut_output_arcs 0
      set flat [slew_slacks $port $clock $clock_slews $data_slews]
      set slot [lsearch -exact {setup_rise setup_fall hold_rise hold_fall} ${check}_$edge]
      set rows [lmap row [regexp -all -inline {"[^"]*"} $values] { split [string trim $row \"] , }]
      set largest 0
      set new_rows {}
      foreach clock_slew $clock_slews row $rows {
        lappend new_rows [lmap data_slew $data_slews value $row {
          set point "$clock_slew $data_slew"
          set added [expr {[lindex [dict get $writer $point] $slot] - [lindex [dict get $flat $point] $slot]}]
          set largest [expr {max($largest, abs($added))}]
          regsub {\.?0+$} [format %.2f [expr {$value + $added}]] ""
        }]
      }
      set new_values [join [lmap row $new_rows { format {"%s"} [join $row ,] }] ",\\\n "]
      set group [string map [list $table "${edge}_constraint($template) \{\n values($new_values);"] $group]
      puts [format "%s %s %s: up to %.2f ps added, through arcs between cell outputs" $port $check $edge $largest]
    }
    append retimed $group
  }
  append retimed [string range $pin $position end]
  set library [string replace $library $start $end $retimed]
}

set file [open $out/dru_$tag.lib w]
puts $file "/* timing model of block dru in mode func at [string toupper $tag], from its routed layout with extracted\n   parasitics, written by make handoff (flow/handoff_model.tcl) */"
puts -nonewline $file $library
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
