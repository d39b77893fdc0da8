# Clock reference and tree balance of the loaded layout, both corners in one session: late arrivals are at SS and
# early ones at FF. Written to $tree_report_file.
#   block: mean arrival over the core flip-flops (SRAMs, clock gates and latches left out)
#   port groups: mean arrival of the flip-flops that each group of input ports reaches, and its offset from the block
#   gate trees: mean arrival of the flip-flops below each root and stage gate
#   SRAMs: each clock pin against the flip-flops that drive the macro's inputs (lead: earliest driver minus pin)
#   crossings: register hold ends at FF under the aim, grouped by the clock gates of launch and capture

set tree_port_groups {
  "R capture" {axi_rvalid axi_rdata* axi_rresp* axi_rlast axi_rid*}
  "B capture" {axi_bvalid axi_bresp* axi_bid*}
  "W capture" {axi_awready axi_wready}
  "descriptor intake" {desc_valid desc_data*}
  "translation response" {xlat_rsp_*}
  "page request" {prq_ready}
}

proc tree_mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : "nan"}
}

# flip-flops and SRAMs that a set of nets reaches forward (or backward) through combinational cells
proc tree_cone {nets direction} {
  set found {}
  set seen {}
  set queue $nets
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[string match {*clk*} [$net getName]] && [$net getSigType] eq "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set output [$iterm isOutputSignal]
      if {($direction eq "forward") == $output} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
        dict set found [$inst getName] $inst
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] == $output || [$other getNet] eq "NULL"} continue
        if {[[$other getNet] getSigType] in {POWER GROUND}} continue
        lappend queue [$other getNet]
      }
    }
  }
  return [dict values $found]
}

proc tree_flop_clock {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match DLL* [$master getName]]} { return NULL }
  return [$inst findITerm CLK]
}

# the clock gate (root, stage or inferred) nearest above a clock pin, through buffers
proc tree_gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return port
}

# the root or stage gate whose tree holds a clock pin
proc tree_of {iterm} {
  set block [ord::get_db_block]
  set gate [tree_gate_above $iterm]
  while {[set gate_inst [$block findInst $gate]] ne "NULL" && ![string match *_gate.u_icg $gate]} {
    set gate [tree_gate_above [$gate_inst findITerm CLK]]
  }
  return $gate
}

proc tree_report {stage} {
  global tree_port_groups tree_report_file
  set block [ord::get_db_block]
  set text "tree report of the $stage layout: late arrival at SS, early at FF (ps)\n"

  # block mean over the core flip-flops
  set late {}
  set early {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set block_late [tree_mean $late]
  set block_early [tree_mean $early]
  append text [format "block: %d core flip-flops, mean late %.1f, mean early %.1f\n" [llength $late] $block_late $block_early]

  append text [format "%-22s %6s %8s %8s %9s %9s\n" "port group" flops late early "off late" "off early"]
  foreach {group patterns} $tree_port_groups {
    set nets {}
    foreach bterm [$block getBTerms] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} { lappend nets [$bterm getNet] }
      }
    }
    set clocks {}
    foreach inst [tree_cone $nets forward] {
      set clock [tree_flop_clock $inst]
      if {$clock ne "NULL"} { dict set clocks [$inst getName] $clock }
    }
    set late {}
    set early {}
    foreach clock [dict values $clocks] {
      set pin [sta::db_to_sta_pin $clock]
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    if {![llength $late]} { error "tree report: port group $group reaches no flip-flop" }
    append text [format "%-22s %6d %8.1f %8.1f %+9.1f %+9.1f\n" $group [llength $late] [tree_mean $late] [tree_mean $early] \
      [expr {[tree_mean $late] - $block_late}] [expr {[tree_mean $early] - $block_early}]]
  }

  # levels of the core clock: late arrival at SS at the clock pins of each kind
  set levels [dict create "root gates" {} "stage gates" {} "inferred gates" {} "flip-flops" {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set clock [$inst findITerm CLK]
      if {[$clock getNet] eq "NULL"} continue
      if {![string match *_gate.u_icg [$inst getName]]} {
        set level "inferred gates"
      } elseif {[tree_of $clock] in {core_clk port}} {
        set level "root gates"
      } else {
        set level "stage gates"
      }
    } else {
      set clock [tree_flop_clock $inst]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
      set level "flip-flops"
    }
    set pin [sta::db_to_sta_pin $clock]
    if {[get_name [lindex [get_property $pin clocks] 0]] ne "core_clk"} continue
    dict lappend levels $level [get_property $pin arrival_max_rise]
  }
  append text [format "\n%-16s %6s %8s %8s %8s\n" "core_clk level" pins "late min" mean max]
  dict for {level values} $levels {
    if {![llength $values]} { error "tree report: no clock pin of the $level" }
    append text [format "%-16s %6d %8.1f %8.1f %8.1f\n" $level [llength $values] [tcl::mathfunc::min {*}$values] \
      [tree_mean $values] [tcl::mathfunc::max {*}$values]]
  }

  # gate trees: flip-flops by the root or stage gate above them
  set trees {}
  foreach inst [$block getInsts] {
    set clock [tree_flop_clock $inst]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set gate [tree_of $clock]
    set pin [sta::db_to_sta_pin $clock]
    dict lappend trees $gate [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  append text [format "\n%-34s %6s %8s %8s %8s\n" "gate tree" flops late early "early skew"]
  foreach gate [lsort [dict keys $trees]] {
    set late [lmap pair [dict get $trees $gate] { lindex $pair 0 }]
    set early [lmap pair [dict get $trees $gate] { lindex $pair 1 }]
    append text [format "%-34s %6d %8.1f %8.1f %8.1f\n" $gate [llength $late] [tree_mean $late] [tree_mean $early] \
      [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]]
  }

  # SRAM clock pins against their drivers
  append text [format "\n%-24s %-5s %8s %8s %8s %8s %8s %7s\n" SRAM pin late early "drv late" "drv early" "drv min" lead]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    set drivers {}
    foreach start [tree_cone $nets backward] {
      set clock [tree_flop_clock $start]
      if {$clock ne "NULL"} { dict set drivers [$start getName] $clock }
    }
    set late {}
    set early {}
    foreach clock [dict values $drivers] {
      set pin [sta::db_to_sta_pin $clock]
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
      set pin [sta::db_to_sta_pin $iterm]
      set pin_late [get_property $pin arrival_max_rise]
      set pin_early [get_property $pin arrival_min_rise]
      if {[llength $early]} {
        append text [format "%-24s %-5s %8.1f %8.1f %8.1f %8.1f %8.1f %+7.1f\n" [$inst getName] [[$iterm getMTerm] getName] \
          $pin_late $pin_early [tree_mean $late] [tree_mean $early] [tcl::mathfunc::min {*}$early] \
          [expr {[tcl::mathfunc::min {*}$early] - $pin_early}]]
      } else {
        append text [format "%-24s %-5s %8.1f %8.1f   no flip-flop drives its inputs\n" [$inst getName] \
          [[$iterm getMTerm] getName] $pin_late $pin_early]
      }
    }
  }

  # register hold ends at FF under 10 ps, by the gates that clock launch and capture
  set crossings {}
  set hold_paths [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 10]
  puts "tree report: [llength $hold_paths] hold ends at FF under 10 ps"
  foreach path $hold_paths {
    set start [get_property $path startpoint]
    set end [$path pin]
    if {[$start is_top_level_port] || [$end is_top_level_port]} continue
    if {[get_property $end lib_pin_name] in {SI SE}} continue
    set launch [sta::sta_to_db_inst [$start instance]]
    set capture [sta::sta_to_db_inst [$end instance]]
    if {[[$launch getMaster] isBlock] || [[$capture getMaster] isBlock]} continue
    set launch_clock [$launch findITerm CLK]
    set capture_clock [$capture findITerm CLK]
    if {$launch_clock eq "NULL" || $capture_clock eq "NULL"} continue
    set key [list [tree_of $launch_clock] [tree_of $capture_clock]]
    set skew [expr {1e12 * ([$path target_clk_arrival] + [$path check_crpr]) \
      - [get_property [sta::db_to_sta_pin $launch_clock] arrival_min_rise]}]
    set slack [expr {1e12 * [$path slack]}]
    set entry [list $slack $skew [get_full_name $end] [tree_gate_above $launch_clock] [tree_gate_above $capture_clock]]
    if {[dict exists $crossings $key]} {
      lassign [dict get $crossings $key] count worst
      dict set crossings $key [concat [incr count] [expr {$slack < [lindex $worst 0] ? [list $entry] : [list $worst]}]]
    } else {
      dict set crossings $key [list 1 $entry]
    }
  }
  append text "\nregister hold ends at FF under 10 ps, by the gate trees of launch and capture; the worst end with its skew\n"
  append text "(capture clock, FF late, minus launch clock, FF early, less pessimism removal) and its inferred gates\n"
  append text [format "%-34s %-34s %5s %7s %7s  %s\n" "launch tree" "capture tree" ends slack skew "worst end, launch and capture gates"]
  foreach key [lsort [dict keys $crossings]] {
    lassign [dict get $crossings $key] count worst
    lassign $worst slack skew end launch_gate capture_gate
    append text [format "%-34s %-34s %5d %7.1f %7.1f  %s %s %s\n" {*}$key $count $slack $skew $end $launch_gate $capture_gate]
  }

  set report [open $tree_report_file w]
  puts -nonewline $report $text
  close $report
  puts [lindex [split $text \n] 1]
}
