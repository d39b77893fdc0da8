# Scan chains of a routed layout with their scan wire and the worst hold slack of their links at shift FF. A chain
# that cannot be traced from its scan input to its scan output fails.
set report_file $::env(CHAIN_REPORT)
file delete -force $report_file
foreach name {LAYOUT_DEF SPEF SDC_FILE} {
  if {![file exists $::env($name)]} {
    puts "FAIL scan report: no file $::env($name)"
    exit 1
  }
}

set corners fast
source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
load_wire_rc
read_spef $::env(SPEF)

# Held at 1 by the shift constraints, scan_en selects the clock gates' conditional arc, which in the kit's Liberty
# carries the falling edge alone, so the timer leaves every flop behind a gate without a rising clock. The case is
# lifted here. The scan input's hold arc has no condition, so its slack does not depend on scan_en.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_latch {inst} {
  string match {D[LH]L*} [[$inst getMaster] getName]
}

proc passes {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# Scan and latch inputs and scan outputs reached from a net through buffers and inverters, each with the nets on
# its way.
proc next_hops {net path depth} {
  set found {}
  lappend path $net
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $path]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ($pin eq "D" && [is_latch $inst])} {
      lappend found [list cell $iterm $path]
    } elseif {$depth < 8 && $pin eq "A" && [passes $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[next_hops $output $path [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

proc position {object} {
  lassign [$object getAvgXY] found x y
  list $x $y
}

# a net of a link carries nothing else when the next cell or port of the link is its only load
proc scan_only {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  expr {$loads == 1}
}

# Routed length of a net from its wire. The decoder's opcodes 0 to 3 start a path, 4 and 5 give its points and 12
# ends the wire. One decoder serves every net.
set decoder [odb::dbWireDecoder]

proc routed_length {net} {
  global decoder
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  $decoder begin $wire
  set length 0
  set last {}
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode in {4 5}} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$opcode in {0 1 2 3}} {
      set last {}
    }
  }
  return $length
}

set failures {}
set seen {}
set lines {}
set totals {flops 0 latches 0 link 0 routed 0 untimed 0}
set worst_total ""
for {set index 0} {$index < 16} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops 0
  set latches 0
  set link 0
  set routed 0
  set ends {}
  set previous ""
  set problem ""
  while {$problem eq ""} {
    set hops [next_hops $net {} 0]
    if {[llength $hops] != 1} {
      set problem "[expr {[llength $hops] ? "forks" : "breaks"}] on [$net getName]"
      break
    }
    lassign [lindex $hops 0] kind object path
    foreach hop $path {
      if {[scan_only $hop]} {
        set routed [expr {$routed + [routed_length $hop]}]
      }
    }
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$index\]"} {
        set problem "ends at [$object getName]"
      }
      break
    }
    set inst [$object getInst]
    if {[dict exists $seen [$inst getName]]} {
      set problem "loops at [$inst getName]"
      break
    }
    dict set seen [$inst getName] $index
    if {$previous eq ""} {
      set first $inst
    } else {
      lassign [position $previous] x0 y0
      lassign [position $object] x1 y1
      set link [expr {$link + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    lappend ends [get_pins [$inst getName]/[[$object getMTerm] getName]]
    if {[is_latch $inst]} {
      incr latches
      set previous [$inst findITerm Q]
    } else {
      incr flops
      set previous [$inst findITerm QN]
    }
    set net [$previous getNet]
    if {$net eq "NULL"} {
      set problem "open after [$inst getName]"
    }
  }
  if {$problem eq "" && $flops == 0} {
    set problem "holds no flop"
  }
  if {$problem ne ""} {
    lappend failures "chain $index $problem"
    continue
  }

  # worst hold slack over the chain's scan and latch inputs; an input without a hold check is counted apart
  set worst ""
  set untimed 0
  foreach pin $ends {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      incr untimed
      continue
    }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst ne "" && ($worst_total eq "" || $worst < $worst_total)} { set worst_total $worst }

  set clock [get_name [get_property [get_pins [$first getName]/CLK] clocks]]
  lappend lines [list $index $clock $flops $latches [expr {$link / double($dbu)}] [expr {$routed / double($dbu)}] $worst $untimed]
  foreach {key value} [list flops $flops latches $latches link $link routed $routed untimed $untimed] {
    dict incr totals $key $value
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL scan report: $failure"
  }
  exit 1
}

# Scan pins: Manhattan distance from each scan cell's output pin to the next one's scan input. Scan nets: routed
# length of the nets that carry nothing but their chain's link.
set out [open $report_file w]
puts $out "scan chains of $::env(LAYOUT_DEF), hold at shift FF"
puts $out [format "%5s  %-10s  %6s  %7s  %12s  %12s  %13s  %7s" chain clock flops latches "scan pins um" "scan nets um" "worst hold ps" untimed]
foreach line $lines {
  lassign $line index clock flops latches link routed worst untimed
  puts $out [format "%5d  %-10s  %6d  %7d  %12.1f  %12.1f  %13s  %7d" $index $clock $flops $latches $link $routed \
    [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $untimed]
}
puts $out [format "%5s  %-10s  %6d  %7d  %12.1f  %12.1f  %13s  %7d" total "" [dict get $totals flops] [dict get $totals latches] \
  [expr {[dict get $totals link] / double($dbu)}] [expr {[dict get $totals routed] / double($dbu)}] \
  [expr {$worst_total eq "" ? "-" : [format %.1f $worst_total]}] [dict get $totals untimed]]
close $out
if {[dict get $totals untimed]} {
  puts "FAIL scan report: [dict get $totals untimed] scan or latch inputs without a hold check, see $report_file"
  exit 1
}
puts "scan report: 16 chains, [dict get $totals flops] flops, [dict get $totals latches] latches, in $report_file"
