set corners {slow fast}
source [file join [file dirname [info script]] settings.tcl]
read_db $flow_dir/8_repair.odb
read_sdc $::env(SDC_FILE)
load_wire_rc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are planned on M5, about a third of the resistance of the platform's clock estimate.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Stage gates go to the centre of the clock pins that they drive, through the gates inferred below them, and root
# gates to the core's edge beside the core_clk pin. The root gates are locked while the tree is built, because
# the tree builder would move them to the middle of their sinks. Stage gates stay free: the builder keeps them at
# their sinks' centre, and locked ones took about 600 more hold buffers in a trial on the same placement.
set core [$block getCoreArea]
set clock_port [$block findBTerm core_clk]
set clock_net_name [[$clock_port getNet] getName]
lassign [$clock_port getFirstPinLocation] found port_x port_y
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
set root_gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  if {![string match *_gate.u_icg $name] && ![string match *_clock_gate.u_icg $name]} continue
  if {[[[$inst findITerm CLK] getNet] getName] eq $clock_net_name} {
    lappend root_gates $inst
    set level root
    set x [$core xMin]
    set y $port_y
  } else {
    set level stage
    set sum_x 0
    set sum_y 0
    set count 0
    set queue [list [[$inst findITerm GCLK] getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        if {[string match ICG* [[$sink getMaster] getName]]} {
          lappend queue [[$sink findITerm GCLK] getNet]
          continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set sum_x [expr {$sum_x + $pin_x}]
        set sum_y [expr {$sum_y + $pin_y}]
        incr count
      }
    }
    set x [expr {round($sum_x / double($count))}]
    set y [expr {round($sum_y / double($count))}]
  }

  # out of the macros, then inside the core
  foreach box $macro_boxes {
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
    set sides [list [list [expr {$x - [$box xMin]}] [$box xMin] $y] [list [expr {[$box xMax] - $x}] [$box xMax] $y] \
      [list [expr {$y - [$box yMin]}] $x [$box yMin]] [list [expr {[$box yMax] - $y}] $x [$box yMax]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
  }
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  puts [format "clock tree: %s gate %s moved to %.1f %.1f" $level $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
detailed_placement
foreach inst $root_gates {
  $inst setPlacementStatus LOCKED
}

# The tree builder would put the SRAMs on a tree of their own and clock them well before the registers. Their
# clock pins come off the network here and are hung on the register tree of their own clock gate afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
    set net [$iterm getNet]
    lappend sram_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $sram_pins] SRAM clock pins taken off the network"

# The slew aim at the leaves and the bound on skew are options of the layout tool, passed in CTS_ARGS. The slew
# aim at SS lies inside the 60 ps that clock pins may have at TT.
set clock_buffers {BUFx12_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers {*}$tree_options
foreach inst $root_gates {
  $inst setPlacementStatus PLACED
}

# the fabric clock drives few registers, and a clock of ten or fewer can be left without a tree
set fabric_net [[$block findBTerm fabric_clk] getNet]
set fabric_buffers 0
foreach iterm [$fabric_net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { incr fabric_buffers }
}
if {$fabric_buffers == 0} {
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net fabric_clk -buffer_name fabric_clk_root -net_name fabric_clk_tree
}

# Each SRAM gets a buffer of its own at the level of the leaf buffers of its gate's tree, fed from the net above
# the leaf buffer nearest its clock pins. It is then clocked as the clock gates of that tree are, a gate's delay
# ahead of the registers, which eases its 50 ps of hold and its read paths. A leaf net would take the pin's 25 fF
# on top of its own load, and its registers would come late.
proc tree_nets {root_net} {
  set found {}
  set queue [list $root_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } elseif {![$master isBlock] && ([$master isSequential] || [string match ICG* [$master getName]])} {
        set leaf 1
      }
    }
    if {$leaf} { lappend found $net }
  }
  return $found
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

set srams {}
foreach entry $sram_pins {
  lassign $entry iterm root_name
  dict lappend srams [[$iterm getInst] getName] $iterm
  dict set sram_root [[$iterm getInst] getName] $root_name
}
set leaf_nets {}
foreach root_name [lsort -unique [dict values $sram_root]] {
  dict set leaf_nets $root_name [tree_nets [$block findNet $root_name]]
}
dict for {name iterms} $srams {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set leaf_driver NULL
  set best_distance 1e30
  foreach net [dict get $leaf_nets [dict get $sram_root $name]] {
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set leaf_driver $driver
      set best_distance $distance
    }
  }
  set leaf_input [[$leaf_driver getInst] findITerm A]
  set feed [$leaf_input getNet]
  set pins {}
  foreach iterm $iterms {
    $iterm connect $feed
    lappend pins "$name/[[$iterm getMTerm] getName]"
  }
  set box [[$block findInst $name] getBBox]
  set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 2 * $dbu : [$box xMax] + 2 * $dbu}]
  set label clkbuf_sram_[lindex [split $name .] end-2]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pins -buffer_name $label -net_name $label \
    -location [list [expr {$x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
  puts [format "clock tree: %s on %s beside %s, %.1f um away" $name [$feed getName] [[$leaf_driver getInst] getName] \
    [expr {$best_distance / double($dbu)}]]
}

# port budgets follow the tree
read_modes
estimate_parasitics -placement

source [file join [file dirname [info script]] tree_report.tcl]

proc worst_slack {paths} {
  set worst 1.0
  foreach path $paths {
    set worst [expr {min($worst, [$path slack])}]
  }
  return $worst
}

proc sram_inputs {name} {
  get_pins -of_objects [get_cells $name] -filter "direction == input && is_register_clock == 0"
}

# The setup that a macro's inputs keep once their hold is repaired: each input's setup slack at SS less twice its
# hold miss at FF, since the delay cells that mend it take about twice as long at SS as at FF.
proc sram_setup_after_hold {name} {
  set inputs [sram_inputs $name]
  set setup {}
  foreach path [find_timing_paths -to $inputs -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1] {
    dict set setup [get_full_name [$path pin]] [$path slack]
  }
  set worst [tcl::mathfunc::min 1.0 {*}[dict values $setup]]
  foreach path [find_timing_paths -to $inputs -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [$path pin]]
    if {![dict exists $setup $pin] || [$path slack] >= 0} continue
    set worst [expr {min($worst, [dict get $setup $pin] + 2 * [$path slack])}]
  }
  return $worst
}

# Registers of the input ports, by group. Their clocks set the port budgets: the steps below never delay them, and
# an SRAM move that shifts them is mended or taken back.
set port_registers {}
foreach {group patterns} $tree_port_groups {
  set nets {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend nets [$bterm getNet] }
    }
  }
  foreach inst [tree_cone $nets forward] { dict set port_registers [$inst getName] $group }
}

# clock buffer masters from "from" to "to" sizes away from a master, in order of drive
set clock_size_order {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
proc clock_sizes {master from to} {
  global clock_size_order
  set index [lsearch -exact $clock_size_order $master]
  if {$index < 0} { return [list $master] }
  set found {}
  for {set step $from} {$step <= $to} {incr step} {
    set other [lindex $clock_size_order [expr {$index + $step}]]
    if {$other ne "" && $index + $step >= 0} { lappend found $other }
  }
  return $found
}

# mean arrival of each port register group and of the core flip-flops, late at SS and early at FF
proc group_means {} {
  global port_registers
  set sums {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set keys block
    if {[dict exists $port_registers [$inst getName]]} { lappend keys [dict get $port_registers [$inst getName]] }
    foreach key $keys {
      if {![dict exists $sums $key]} { dict set sums $key {0 0 0} }
      lassign [dict get $sums $key] count late_sum early_sum
      dict set sums $key [list [incr count] [expr {$late_sum + $late}] [expr {$early_sum + $early}]]
    }
  }
  set means {}
  dict for {key sum} $sums {
    lassign $sum count late_sum early_sum
    dict set means $key [list [expr {$late_sum / $count}] [expr {$early_sum / $count}]]
  }
  return $means
}

# the largest move of a port group's mean, late at SS or early at FF, between two sets of means (ps)
proc group_shift {before after} {
  set worst 0
  set worst_group {}
  dict for {group means} $before {
    if {$group eq "block"} continue
    foreach old $means new [dict get $after $group] {
      if {abs($new - $old) > $worst} {
        set worst [expr {abs($new - $old)}]
        set worst_group $group
      }
    }
  }
  list $worst $worst_group
}

# SRAM clocks. A macro's buffer at the leaf level brings its clock pin with its drivers' clocks or after them, and
# its inputs ask 50 ps of hold. Each macro whose inputs miss hold at FF has its buffer fed from one level higher
# in its gate's tree, both pins of a two-port macro with it. The buffer stays beside the macro, so that the long
# wire is the tree's own net (placed beside the feed's driver in attempt 3, two macros' pins came 21 to 26 ps after
# their drivers once routed). The feed's new load moves the registers on its other branches, and the old feed's
# lost load moves those on its own: where a port register group's mean moves by more than 0.5 ps, the two drivers
# are resized, up to two sizes up and one down, and the move is taken back if no sizes bring it within 0.5 ps. The
# staging macros stay at the leaf level: one shares a branch with the R capture registers.
set group_window 0.5
set steps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match u_stage.* [$inst getName]]} continue
  if {[worst_slack [find_timing_paths -to [sram_inputs [$inst getName]] -path_delay min -scenes fast]] >= 0} continue
  set before [group_means]
  set feeds {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set buffer [[driver_of [$iterm getNet]] getInst]
    set input [$buffer findITerm A]
    if {[lsearch -index 0 $feeds $input] >= 0} continue
    set above [driver_of [$input getNet]]
    if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} continue
    lappend feeds [list $input [$input getNet] [$buffer getLocation]]
    $input disconnect
    $input connect [[[$above getInst] findITerm A] getNet]
  }
  if {![llength $feeds]} continue
  estimate_parasitics -placement
  lassign [group_shift $before [group_means]] shift group
  # The new feed's driver takes the macro's wire and the old feed's driver loses it: a size up for the first and
  # a size down for the second can give the registers on their other branches their arrival back.
  if {$shift > $group_window} {
    set new_driver [[driver_of [[lindex [lindex $feeds 0] 0] getNet]] getInst]
    set old_driver [[driver_of [lindex [lindex $feeds 0] 1]] getInst]
    set new_master [[$new_driver getMaster] getName]
    set old_master [[$old_driver getMaster] getName]
    set best [list $shift $new_master $old_master]
    foreach up [clock_sizes $new_master 0 2] {
      foreach down [clock_sizes $old_master -1 0] {
        replace_cell [$new_driver getName] $up
        replace_cell [$old_driver getName] $down
        lassign [group_shift $before [group_means]] trial
        if {$trial < [lindex $best 0]} { set best [list $trial $up $down] }
      }
    }
    lassign $best shift up down
    replace_cell [$new_driver getName] $up
    replace_cell [$old_driver getName] $down
    if {$up ne $new_master || $down ne $old_master} {
      puts [format "clock tree: %s fed a level up with %s resized to %s and %s to %s, port groups within %.2f ps" \
        [$inst getName] [$new_driver getName] $up [$old_driver getName] $down $shift]
      lappend feeds [list resize [$new_driver getName] $new_master [$old_driver getName] $old_master]
    }
  }
  if {$shift > $group_window} {
    replace_cell [$new_driver getName] $new_master
    replace_cell [$old_driver getName] $old_master
    set feeds [lsearch -all -inline -not -index 0 $feeds resize]
    puts [format "clock tree: %s left at the leaf level: the move shifts the %s registers by %.2f ps" [$inst getName] \
      $group $shift]
    foreach feed $feeds {
      lassign $feed input net location
      $input disconnect
      $input connect $net
      [$input getInst] setLocation {*}$location
    }
    estimate_parasitics -placement
    continue
  }
  lappend steps [list sram [$inst getName] $feeds]
}

# Launch delays. An inferred gate of 16 flip-flops or fewer whose registers launch a register or SRAM hold miss at
# FF gets a buffer in its clock, where the registers' own data inputs keep 16 ps of hold at FF (the delay would
# move the miss to them otherwise). Gates that clock port registers are never delayed. Each delay moves the block's
# mean arrival, from which the port budgets count, so the gates are taken worst miss first while the delayed
# flip-flops move the mean by at most 0.3 ps at SS (about 28 ps each).
set delay_room 16
set mean_budget 0.3
set delay_at_ss 28.0
set core_flops [llength [all_registers -clock core_clk -edge_triggered -clock_pins]]
set candidates {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_property $path startpoint]
  set end [$path pin]
  if {[$start is_top_level_port] || [$end is_top_level_port] || [get_property $end lib_pin_name] in {SI SE}} continue
  set launch [sta::sta_to_db_inst [$start instance]]
  if {[[$launch getMaster] isBlock]} continue
  set clock_net [[$launch findITerm CLK] getNet]
  set gate [[driver_of $clock_net] getInst]
  if {![string match ICG* [[$gate getMaster] getName]] || [string match *_gate.u_icg [$gate getName]]} continue
  if {[llength [$clock_net getITerms]] > 17} continue
  set slack [$path slack]
  if {![dict exists $candidates [$gate getName]] || $slack < [lindex [dict get $candidates [$gate getName]] 1]} {
    dict set candidates [$gate getName] [list $clock_net $slack]
  }
}
set spent 0.0
foreach name [lsort -command {apply {{a b} {
    upvar candidates candidates
    expr {[lindex [dict get $candidates $a] 1] < [lindex [dict get $candidates $b] 1] ? -1 : 1}
  }}} [dict keys $candidates]] {
  set clock_net [lindex [dict get $candidates $name] 0]
  set registers {}
  set port_group {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set register [[$iterm getInst] getName]
    lappend registers [get_cells $register]
    if {[dict exists $port_registers $register]} { set port_group [dict get $port_registers $register] }
  }
  if {$port_group ne {}} {
    puts "clock tree: $name not delayed, it clocks $port_group registers"
    continue
  }
  set cost [expr {$delay_at_ss * [llength $registers] / $core_flops}]
  if {$spent + $cost > $mean_budget} continue
  set data_pins [get_pins -of_objects $registers \
    -filter "direction == input && is_register_clock == 0 && lib_pin_name != SI && lib_pin_name != SE"]
  if {[worst_slack [find_timing_paths -to $data_pins -path_delay min -scenes {fast shift_fast}]] < 1e-12 * $delay_room} continue
  set label clock_delay_[llength $steps]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $name/CLK] -buffer_name $label -net_name $label
  lappend steps [list delay $name $label $registers]
  set spent [expr {$spent + $cost}]
}
puts [format "clock tree: launch delays move the mean arrival by about %.2f ps at SS" $spent]
estimate_parasitics -placement

# Every step is judged once all are made and setup is repaired, against the setup that the routed layout must keep
# at SS in func: the 30 ps floor and 5 ps for drift to routing. A macro's inputs are judged with the delay that their
# remaining hold misses will take. The step whose paths keep the least is taken back first, until the paths of
# every step left keep the floor. Setup is repaired to +40 ps at SS here and below: from the tree stage to the final
# layout the worst setup fell by up to 6.9 ps in the attempts of release 1.3, and the floor is +30 ps.
repair_design
repair_timing -setup -setup_margin 40
set setup_floor 35
while {1} {
  set worst_step -1
  set worst_setup 1.0
  foreach step $steps {
    lassign $step kind name
    if {$kind eq "sram"} {
      set setup [sram_setup_after_hold $name]
    } else {
      set setup [worst_slack [find_timing_paths -from [lindex $step 3] -path_delay max -scenes {slow shift_slow}]]
    }
    if {$setup < $worst_setup} {
      set worst_setup $setup
      set worst_step [lsearch -exact $steps $step]
    }
  }
  if {$worst_step < 0 || $worst_setup >= 1e-12 * $setup_floor} break
  set step [lindex $steps $worst_step]
  set steps [lreplace $steps $worst_step $worst_step]
  lassign $step kind name
  puts [format "clock tree: %s %s taken back, its paths keep %.1f ps of setup at SS" $kind $name [expr {1e12 * $worst_setup}]]
  if {$kind eq "sram"} {
    foreach feed [lindex $step 2] {
      if {[lindex $feed 0] eq "resize"} {
        lassign $feed - new_name new_master old_name old_master
        replace_cell $new_name $new_master
        replace_cell $old_name $old_master
        continue
      }
      lassign $feed input net location
      $input disconnect
      $input connect $net
      [$input getInst] setLocation {*}$location
    }
  } else {
    set buffer [$block findInst [lindex $step 2]]
    set feed [[$buffer findITerm A] getNet]
    set delayed_net [[$buffer findITerm Y] getNet]
    set gate_clock [[$block findInst $name] findITerm CLK]
    $gate_clock disconnect
    $gate_clock connect $feed
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delayed_net
  }
  estimate_parasitics -placement
}
set moved [lmap step [lsearch -all -inline -index 0 $steps sram] { lindex $step 1 }]
set delayed [lmap step [lsearch -all -inline -index 0 $steps delay] { lindex $step 1 }]
puts "clock tree: SRAM buffers fed a level up for [llength $moved] macros: $moved"
puts "clock tree: [llength $delayed] inferred gates delayed: $delayed"

source [file join [file dirname [info script]] scan_restitch.tcl]

set before [timing_summary]
puts $before

# setup at SS, then hold at both corners in both modes; the SRAMs ask 50 ps of hold
repair_design
repair_timing -setup -setup_margin 40

# The kit's hold buffers (HB*xp67) fall under the bar on weak cells; they delay as much as three buffers. Where
# one stands far from its load, the extracted wire breaks its 23 fF limit by up to a third over the estimate, so
# the limits are repaired again with that margin.
# Hold is repaired to zero slack over the SDC's uncertainty and no further. Global routes move hold by up to
# 20 ps, so a margin here buys cells that the route stage and the ECO would place otherwise.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
set hold_options [expr {[info exists ::env(HOLD_ARGS)] ? $::env(HOLD_ARGS) : {}}]
repair_timing -hold -hold_margin 0 {*}$hold_options
repair_design -slew_margin 30 -cap_margin 30
repair_timing -hold -hold_margin 0 {*}$hold_options
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set after [timing_summary]
puts $after
foreach corner {slow fast} {
  report_clock_latency -scenes $corner
}
report_design_area
lassign [vt_mix] slvt total
set mix [format "cells %d\nvt mix: %d of %d cells SLVT, %.1f%%" $total $slvt $total [expr {100.0 * $slvt / $total}]]
puts $mix

set report_dir $flow_dir/reports
file mkdir $report_dir
set report [open $report_dir/cts.rpt w]
puts $report "after the tree, before repair\n$before\nafter repair\n$after\n$mix"
close $report
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report_dir/cts.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $report_dir/cts.rpt

source [file join [file dirname [info script]] clock_gates.tcl]
set tree_report_file $report_dir/tree_10_cts.rpt
tree_report 10_cts

write_db $flow_dir/10_cts.odb
write_def $flow_dir/10_cts.def
