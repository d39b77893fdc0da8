set corners $::env(HANDOFF_CORNER)
source [file join [file dirname [info script]] settings.tcl]
set tag [dict get {slow ss typical tt fast ff} $corners]
set work $::env(MODEL_DIR)
set tolerance $::env(MODEL_TOLERANCE_PS)

# the model alone under the constraints that timed the flat block
read_liberty $::env(HANDOFF_DIR)/dru_$tag.lib
read_verilog $work/model_top.v
link_design dru_model_top
read_sdc $work/model_func.sdc
set_propagated_clock [all_clocks]

set model {}
foreach direction {input output} ports [list [all_inputs] [all_outputs]] {
  foreach port $ports {
    dict set model [get_full_name $port] [list $direction [get_property $port slack_max] [get_property $port slack_min]]
  }
}

# Clocks, resets and scan ports are left out: in this mode their paths are bounded by set_max_delay without clock
# latency, which the model does not carry.
set interfaces {desc_ axi_ar axi_r axi_aw axi_w axi_b xlat_req_ xlat_rsp_ prq_ ahb_}
set left_out {}
set faults {}
set rows {}
set file [open $work/flat.tsv]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] port direction flat_setup flat_hold
  set interface ""
  foreach prefix $interfaces {
    if {[string match $prefix* $port] && [string length $prefix] > [string length $interface]} { set interface $prefix }
  }
  if {$interface eq ""} {
    lappend left_out $port
    continue
  }
  if {![dict exists $model $port]} {
    lappend faults "$port is missing from the model"
    continue
  }
  lassign [dict get $model $port] model_direction model_setup model_hold
  if {$model_direction ne $direction} {
    lappend faults "$port is an $direction of the block and an $model_direction of the model"
  }
  set arcs [dict get {input {setup hold} output {"clock to output, late" "clock to output, early"}} $direction]
  foreach arc $arcs flat [list $flat_setup $flat_hold] modelled [list $model_setup $model_hold] {
    if {$flat eq "INF" && $modelled eq "INF"} continue
    if {$flat eq "INF" || $modelled eq "INF"} {
      lappend faults "$port $arc: flat slack $flat, model slack $modelled"
      continue
    }
    set key [list [string trimright $interface _] $direction $arc]
    set difference [expr {$modelled - $flat}]
    if {![dict exists $rows $key]} {
      dict set rows $key [list 0 $flat $modelled $difference $port]
    }
    lassign [dict get $rows $key] count worst_flat worst_model largest largest_port
    if {abs($difference) > abs($largest)} {
      set largest $difference
      set largest_port $port
    }
    dict set rows $key [list [incr count] [expr {min($worst_flat, $flat)}] [expr {min($worst_model, $modelled)}] $largest $largest_port]
  }
}
close $file

set report [format "%-9s %-9s %-22s %5s %10s %10s %10s  %s\n" interface direction arc ports flat model model-flat at]
dict for {key row} $rows {
  lassign $key interface direction arc
  lassign $row count worst_flat worst_model largest largest_port
  append report [format "%-9s %-9s %-22s %5d %10.2f %10.2f %10.2f  %s\n" $interface $direction $arc $count $worst_flat $worst_model $largest $largest_port]
  if {abs($largest) > $tolerance} {
    lappend faults [format "%s %s %s: model and flat slack differ by %.2f ps at %s" $interface $direction $arc $largest $largest_port]
  }
}
append report "worst slack in ps at [string toupper $tag] against budgets from the clock edge at the port; [llength $left_out] clock, reset and scan ports left out\n"
foreach fault $faults {
  append report "FAIL $fault\n"
}
append report [expr {[llength $faults] ? "FAIL" : "PASS"}]
append report [format " model against flat at %s: %d faults, tolerance %.1f ps\n" [string toupper $tag] [llength $faults] $tolerance]
set file [open $work/compare.rpt w]
puts -nonewline $file $report
close $file
puts $report
if {[llength $faults]} {
  error "the model at [string toupper $tag] differs from the flat block"
}
