# Hold ends at one corner, each with its launch and capture clock paths by gate, and the SRAM clock pins against
# their registers. Hold cells can be taken out in memory, so that a layout is read as it stood before its repair.
set corners [list $::env(HOLD_CORNER)]
source [file join [file dirname [info script]] .. flow settings.tcl]
if {[file extension $::env(HOLD_LAYOUT)] eq ".odb"} {
  read_db $::env(HOLD_LAYOUT)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  read_def $::env(HOLD_LAYOUT)
}
set block [ord::get_db_block]
set out_dir $::env(HOLD_OUT)
file mkdir $out_dir

# hold cells out, their loads joined to the net that fed them
set removed 0
set kept 0
if {[info exists ::env(HOLD_WITHOUT_CELLS)] && $::env(HOLD_WITHOUT_CELLS)} {
  foreach inst [$block getInsts] {
    if {![regexp {^(hold|port_hold_)[0-9]+$} [$inst getName]]} continue
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    set feed [$input getNet]
    set net [$output getNet]
    if {$feed eq "NULL" || $net eq "NULL" || [llength [$net getBTerms]]} {
      incr kept
      continue
    }
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} continue
      $iterm disconnect
      $iterm connect $feed
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  if {$removed == 0} {
    error "hold ends: HOLD_WITHOUT_CELLS is set but the layout has no hold cells"
  }
}
puts "hold ends: $removed hold cells taken out, $kept left in place"

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
load_wire_rc
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
  set parasitics extracted
} else {
  set_wire_rc -clock -layer M5
  if {[info exists ::env(HOLD_ESTIMATE_HOOK)]} {
    source $::env(HOLD_ESTIMATE_HOOK)
  }
  estimate_parasitics -placement
  set parasitics estimated
}
puts "hold ends: $::env(HOLD_CORNER) corner, $parasitics parasitics, crpr [expr {[sta::crpr_enabled] ? "on" : "off"}]"

proc design_gate {name} {
  expr {[string match *_gate.u_icg $name] || [string match *_clock_gate.u_icg $name]}
}

proc plain {name} {
  string map {\\ {}} $name
}

# Clock network above a clock pin, nearest first: instance name, master and the output that drives the net
# below it. Nets are cached, since leaves share them.
proc clock_chain {iterm} {
  global chain_of_net
  set net [$iterm getNet]
  if {$net eq "NULL"} { return {} }
  set key [$net getName]
  if {[info exists chain_of_net($key)]} { return $chain_of_net($key) }
  set chain {}
  set driver NULL
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} { set driver $candidate }
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set above NULL
    if {[string match ICG* $master]} {
      set above [$inst findITerm CLK]
    } else {
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} { set above $candidate }
      }
    }
    set chain [concat [list [list [plain [$inst getName]] $master $driver]] [clock_chain $above]]
  }
  set chain_of_net($key) $chain
  return $chain
}

# root, stage and inferred gate, leaf buffer and the clock network's outputs above an STA clock pin
proc clock_levels {pin} {
  set chain [clock_chain [sta::sta_to_db_pin $pin]]
  set gates {}
  set inferred -
  set leaf -
  set outputs {}
  foreach link $chain {
    lassign $link name master output
    lappend outputs $output
    if {[string match ICG* $master]} {
      if {[design_gate $name]} {
        lappend gates $name
      } elseif {$inferred eq "-" && ![llength $gates]} {
        set inferred $name
      }
    } elseif {$leaf eq "-" && [string match BUF* $master]} {
      set leaf $name
    }
  }
  set root [expr {[llength $gates] ? [lindex $gates end] : "-"}]
  set stage [expr {[llength $gates] > 1 ? [lindex $gates end-1] : "-"}]
  list $root $stage $inferred $leaf $outputs
}

# where two clock paths part: below one leaf, inside one stage gate's tree, inside one root gate's tree, or above
proc relation {launch capture} {
  lassign $launch launch_root launch_stage launch_inferred launch_leaf
  lassign $capture capture_root capture_stage capture_inferred capture_leaf
  if {$launch_root ne $capture_root} { return roots }
  if {$launch_stage ne $capture_stage} { return stages }
  if {$launch_inferred ne $capture_inferred || $launch_leaf ne $capture_leaf} { return leaves }
  return leaf
}

# last output that both clock paths pass, and the late less the early arrival there, which reconvergence removes
proc common_pessimism {launch capture} {
  set launch_outputs [lindex $launch 4]
  foreach output [lindex $capture 4] {
    if {$output in $launch_outputs} {
      set pin [sta_pin $output]
      set pessimism [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]
      return [list [get_full_name $pin] $pessimism]
    }
  }
  list port 0.0
}

proc sta_pin {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {[llength $pin] != 1} { error "hold ends: no single timing pin for [[$iterm getInst] getName]" }
  return $pin
}

proc short_gate {name} {
  regsub {\.icg$} [regsub -all {(^|\.)u_} $name {\1}] {} short
  return $short
}

proc clock_label {levels} {
  lassign $levels root stage inferred leaf
  set names {}
  foreach name [list $root $stage] {
    if {$name ne "-"} { lappend names [short_gate $name] }
  }
  if {![llength $names]} { lappend names core_clk }
  if {$inferred ne "-"} { lappend names $inferred }
  lappend names $leaf
  join $names /
}

proc is_macro {pin} {
  [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
}

# the clock pin of the register or SRAM that launches from a pin; a regfile's read data leaves on rclk
proc launch_clock_pin {pin} {
  set inst [$pin instance]
  set clock_pins [get_pins -of_objects $inst -filter "is_register_clock == 1"]
  if {[llength $clock_pins] > 1} {
    set wanted [expr {[string match rdata* [get_property $pin lib_pin_name]] ? "rclk" : "wclk"}]
    set clock_pins [get_pins -of_objects $inst -filter "lib_pin_name == $wanted"]
  }
  lindex $clock_pins 0
}

proc end_kind {end start} {
  if {[$start is_top_level_port]} { return port }
  if {[$end is_top_level_port]} { return output }
  if {[is_macro $end]} { return sram }
  if {[get_property $end lib_pin_name] in {SI SE}} { return scan }
  if {[is_macro $start]} { return from_sram }
  if {[string match ICG* [get_property [$end instance] ref_name]]} { return gate_enable }
  return register
}

# What a path end holds, read before any pin is queried: a pin query can retime and free the path ends.
proc end_data {path_end} {
  set points {}
  foreach point [get_property $path_end points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  set clock_pin [expr {[[$path_end pin] is_top_level_port] ? "" : [get_property $path_end endpoint_clock_pin]}]
  set period [expr {[$path_end target_clk] eq "NULL" ? 0 : 1e12 * [[$path_end target_clk] period]}]
  dict create points $points start [get_property $path_end startpoint] end [$path_end pin] clock_pin $clock_pin \
    slack [expr {1e12 * [$path_end slack]}] margin [expr {1e12 * [$path_end margin]}] \
    arrival [expr {1e12 * [$path_end data_arrival_time]}] required [expr {1e12 * [$path_end data_required_time]}] \
    capture [expr {1e12 * [$path_end target_clk_delay]}] period $period
}

# One row per path end, times in ps. Skew is the capture clock's arrival less the launch clock's, both as the
# check takes them (late capture and early launch for hold), with reconvergence pessimism taken off. Data runs
# from the launch clock pin to the end, and padding from the input of the first hold cell on the path to the
# output of the last.
proc end_row {data check} {
  dict with data {}
  set kind [end_kind $end $start]
  set pad_from {}
  set pad_to {}
  set cells 0
  set previous 0.0
  foreach point $points {
    lassign $point pin point_arrival
    if {![$pin is_top_level_port]} {
      set inst [get_full_name [$pin instance]]
      if {[regexp {^(hold|port_hold_)[0-9]+$} $inst]} {
        if {$pad_from eq ""} { set pad_from $previous }
        set pad_to $point_arrival
      } elseif {[$pin is_driver]} {
        incr cells
      }
    }
    set previous $point_arrival
  }
  set padding [expr {$pad_from eq "" ? 0.0 : $pad_to - $pad_from}]
  set row [list $kind [get_full_name $end] [get_full_name $start] [format %.2f $slack]]
  if {$kind in {port output}} {
    return [concat $row - - - - [format %.2f $margin] [format %.2f $padding] $cells - - - - - - - - - -]
  }
  set launch_pin [launch_clock_pin $start]
  set launch_arrival [get_property $launch_pin [expr {$check eq "hold" ? "arrival_min_rise" : "arrival_max_rise"}]]
  set launch [clock_levels $launch_pin]
  set capture_levels [clock_levels $clock_pin]
  lassign [common_pessimism $launch $capture_levels] common pessimism
  if {$check eq "hold"} {
    set skew [expr {$capture - $pessimism - $launch_arrival}]
    set uncertainty [expr {$required - $capture - $margin + $pessimism}]
  } else {
    set skew [expr {$capture + $pessimism - $launch_arrival}]
    set uncertainty [expr {$period + $capture + $pessimism - $margin - $required}]
  }
  set delay [expr {$arrival - $launch_arrival}]
  concat $row [list [format %.2f $launch_arrival] [format %.2f $capture] [format %.2f $pessimism] \
    [format %.2f $skew] [format %.2f $margin] [format %.2f $padding] $cells [format %.2f $delay] \
    [format %.2f $uncertainty] [relation $launch $capture_levels] [clock_label $launch] [clock_label $capture_levels] \
    [short_gate [lindex $launch 0]] [short_gate [lindex $launch 1]] [short_gate [lindex $capture_levels 0]] \
    [short_gate [lindex $capture_levels 1]] $common]
}

set columns {kind end start slack launch_arrival capture_arrival crpr skew lib_margin padding cells data uncertainty \
  relation launch_clock capture_clock launch_root launch_stage capture_root capture_stage common}

# hold ends under the limit, each end by its worst path
set hold_limit [expr {[info exists ::env(HOLD_SLACK_MAX)] ? $::env(HOLD_SLACK_MAX) : 20}]
set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_limit \
  -sort_by_slack]
set file [open $out_dir/hold_ends.tsv w]
puts $file [join $columns \t]
set counts [dict create]
set ends [lmap path_end $paths { end_data $path_end }]
foreach data $ends {
  set row [end_row $data hold]
  dict incr counts [lindex $row 0]
  puts $file [join $row \t]
}
close $file
puts "hold ends: [llength $paths] ends under $hold_limit ps: $counts"

# setup ends under the limit, for the cost of moving a tree
set setup_limit [expr {[info exists ::env(SETUP_SLACK_MAX)] ? $::env(SETUP_SLACK_MAX) : 80}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_limit \
  -sort_by_slack]
set file [open $out_dir/setup_ends.tsv w]
puts $file [join $columns \t]
set ends {}
foreach path_end $paths {
  if {[get_name [get_property $path_end endpoint_clock]] ne "core_clk"} continue
  lappend ends [end_data $path_end]
}
foreach data $ends {
  puts $file [join [end_row $data setup] \t]
}
close $file
puts "hold ends: [llength $paths] setup ends under $setup_limit ps"

# SRAM clock pins against the registers that drive their inputs and take their outputs
proc arrivals {pins} {
  set early {}
  set late {}
  foreach pin $pins {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {![llength $early]} { return {- - - - - -} }
  set stats {}
  foreach values [list $early $late] {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend stats [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f $mean] \
      [format %.1f [tcl::mathfunc::max {*}$values]]
  }
  return $stats
}

proc register_clock_pins {pins} {
  set found [dict create]
  foreach pin $pins {
    if {[$pin is_top_level_port] || [is_macro $pin]} continue
    if {[get_property $pin is_register_clock]} {
      dict set found [get_full_name $pin] $pin
      continue
    }
    foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_register_clock == 1"] {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  dict values $found
}

set file [open $out_dir/sram_clocks.tsv w]
puts $file [join {sram pin clock_path early late driving_flops driving_early_min driving_early_mean \
  driving_early_max driving_late_min driving_late_mean driving_late_max fed_flops fed_early_min fed_early_mean \
  fed_early_max fed_late_min fed_late_mean fed_late_max worst_input_hold worst_input_setup worst_output_setup} \t]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set clock_name [[$iterm getMTerm] getName]
    if {$clock_name ni {clk rclk wclk}} continue
    set clock_pin [sta_pin $iterm]
    set inputs {}
    set outputs {}
    foreach other [$inst getITerms] {
      set pin_name [[$other getMTerm] getName]
      if {$pin_name in {clk rclk wclk} || [$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} continue
      if {$clock_name ne "clk" && [string match r* $pin_name] != ($clock_name eq "rclk")} continue
      if {[$other isOutputSignal]} {
        lappend outputs [sta_pin $other]
      } else {
        lappend inputs [sta_pin $other]
      }
    }
    set driving [register_clock_pins [get_fanin -to $inputs -startpoints_only -flat]]
    set fed [expr {[llength $outputs] ? [register_clock_pins [get_fanout -from $outputs -endpoints_only -flat]] : {}}]
    set worst {}
    foreach {pins direction delay} [list $inputs to min $inputs to max $outputs from max] {
      set path_end [expr {[llength $pins] ? [find_timing_paths -$direction $pins -path_delay $delay] : ""}]
      lappend worst [expr {$path_end eq "" ? "-" : [format %.1f [expr {1e12 * [$path_end slack]}]]}]
    }
    set early [format %.1f [get_property $clock_pin arrival_min_rise]]
    set late [format %.1f [get_property $clock_pin arrival_max_rise]]
    puts $file [join [concat [list [plain [$inst getName]] $clock_name [clock_label [clock_levels $clock_pin]] $early \
      $late [llength $driving]] [arrivals $driving] [llength $fed] [arrivals $fed] $worst] \t]
  }
}
close $file

# every register clock pin by gate, for the tree's balance
set file [open $out_dir/register_clocks.tsv w]
puts $file [join {pin root stage inferred leaf early late} \t]
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {[is_macro $pin]} continue
  set levels [clock_levels $pin]
  puts $file [join [list [get_full_name $pin] [short_gate [lindex $levels 0]] [short_gate [lindex $levels 1]] \
    [lindex $levels 2] [lindex $levels 3] [format %.2f [get_property $pin arrival_min_rise]] \
    [format %.2f [get_property $pin arrival_max_rise]]] \t]
}
close $file
puts "hold ends: written to $out_dir"
