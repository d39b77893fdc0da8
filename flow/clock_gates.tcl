set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc design_gate {inst} {
  set name [$inst getName]
  expr {[string match ICG* [[$inst getMaster] getName]] && ([string match *_gate.u_icg $name] || [string match *_clock_gate.u_icg $name])}
}

# The subtree below a net, down to the next clock gate or sink: its own buffers and depth, its sinks by kind, and
# the clock pins of registers and SRAMs reached through inferred gates, with the buffers found below those.
proc clock_domain {root_net} {
  set domain [dict create buffers 0 levels 0 flops 0 inferred 0 gates {} srams 0 pins {} inferred_buffers 0 load 0]
  set queue [list [list $root_net 0 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth behind_inferred
    set queue [lrange $queue 1 end]
    if {!$behind_inferred} {
      dict set domain load [expr {[dict get $domain load] + [get_property [sta::db_to_sta_net $net] capacitance]}]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[design_gate $inst]} {
        dict lappend domain gates $inst
      } elseif {[string match ICG* [$master getName]]} {
        lappend queue [list [[$inst findITerm GCLK] getNet] $depth 1]
        if {$behind_inferred} continue
        dict incr domain inferred
      } elseif {[$master isBlock] || [$master isSequential]} {
        dict lappend domain pins $iterm
        if {$behind_inferred} continue
        dict incr domain [expr {[$master isBlock] ? "srams" : "flops"}]
      } else {
        dict incr domain [expr {$behind_inferred ? "inferred_buffers" : "buffers"}]
        if {!$behind_inferred} {
          dict set domain levels [expr {max([dict get $domain levels], $depth + 1)}]
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$depth + 1}] $behind_inferred]
          }
        }
      }
    }
  }
  return $domain
}

proc late_arrival {iterm} {
  get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

# buffers from a gate's clock pin up to the gate above it or the port
proc buffers_above {inst} {
  set count 0
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return [list $count port] }
    set above [$driver getInst]
    if {[string match ICG* [[$above getMaster] getName]]} { return [list $count [$above getName]] }
    incr count
    foreach input [$above getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
  }
}

# gates by level from the clock port down
set clock_net [[$block findBTerm core_clk] getNet]
set rows {}
set queue [list [list core_clk port $clock_net {}]]
while {[llength $queue]} {
  lassign [lindex $queue 0] name level net inst
  set queue [lrange $queue 1 end]
  set domain [clock_domain $net]
  lappend rows [list $name $level $inst $domain]
  foreach gate [dict get $domain gates] {
    lappend queue [list [$gate getName] [expr {$level eq "port" ? "root" : "stage"}] [[$gate findITerm GCLK] getNet] $gate]
  }
}
if {[llength $rows] < 2} {
  error "clock gates: no root or stage gate found below core_clk"
}

set table [format "%-34s %-5s %6s %6s %5s %6s %5s %5s %5s %5s %6s %6s %9s %5s %7s %6s %6s %6s %6s" \
  gate level x y off flops icgs gates srams bufs levels load_ff below_icg port at_gate regs min mean max]
append table "\n"
set buffers [dict create port 0 root 0 stage 0]
set loads [dict create port 0 root 0 stage 0]
set inferred_buffers 0
foreach row $rows {
  lassign $row name level inst domain
  set arrivals [lmap iterm [dict get $domain pins] { late_arrival $iterm }]
  set sum_x 0
  set sum_y 0
  foreach iterm [dict get $domain pins] {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $arrivals]
  if {$inst eq {}} {
    lassign {- - - - -} x y off port at_gate
  } else {
    lassign [[$inst findITerm CLK] getAvgXY] found pin_x pin_y
    set x [format %.1f [expr {$pin_x / double($dbu)}]]
    set y [format %.1f [expr {$pin_y / double($dbu)}]]
    set off [format %.1f [expr {(abs($pin_x - $sum_x / $count) + abs($pin_y - $sum_y / $count)) / $dbu}]]
    set port 0
    set parent [$inst getName]
    while {$parent ne "port"} {
      lassign [buffers_above [$block findInst $parent]] above parent
      incr port $above
    }
    set at_gate [format %.1f [late_arrival [$inst findITerm CLK]]]
  }
  dict incr buffers $level [dict get $domain buffers]
  dict set loads $level [expr {[dict get $loads $level] + [dict get $domain load]}]
  incr inferred_buffers [dict get $domain inferred_buffers]
  append table [format "%-34s %-5s %6s %6s %5s %6d %5d %5d %5d %5d %6d %6.0f %9d %5s %7s %6d %6.1f %6.1f %6.1f\n" \
    $name $level $x $y $off [dict get $domain flops] [dict get $domain inferred] [llength [dict get $domain gates]] \
    [dict get $domain srams] [dict get $domain buffers] [dict get $domain levels] [dict get $domain load] \
    [dict get $domain inferred_buffers] $port $at_gate $count [tcl::mathfunc::min {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / $count}] [tcl::mathfunc::max {*}$arrivals]]
}

set summary [format "clock gates: %d root, %d stage; core_clk buffers (load) %d (%.0f fF) above the root gates, %d (%.0f fF) between root and stage gates, %d (%.0f fF) below stage gates, %d below inferred gates" \
  [llength [lsearch -all -index 1 $rows root]] [llength [lsearch -all -index 1 $rows stage]] \
  [dict get $buffers port] [dict get $loads port] [dict get $buffers root] [dict get $loads root] \
  [dict get $buffers stage] [dict get $loads stage] $inferred_buffers]
puts $summary

file mkdir $flow_dir/reports
set report [open $flow_dir/reports/clock_gates.rpt w]
puts $report "$summary\n"
puts $report "x, y: clock pin of the gate (um); off: its distance from the centre of the registers (um, x plus y)"
puts $report "flops, icgs, gates, srams: sinks of its own tree, down to the next clock gate"
puts $report "bufs, levels, load_ff: buffers, their levels and the capacitance of the nets of that tree"
puts $report "below_icg: buffers below the inferred gates that it drives; port: buffers from core_clk to the gate"
puts $report "at_gate, min, mean, max: late arrival at SS (ps) at the gate and at the regs, the register and SRAM clock"
puts $report "pins that it clocks through inferred gates\n"
puts -nonewline $report $table
close $report
